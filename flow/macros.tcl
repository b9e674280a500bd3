# Macro placement: the bank array south and middle, the control macros along the north edge

source flow/settings.tcl
source flow/load.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

# The one instance of a master whose path holds the given name
proc find_macro {master name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "*$name\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master under $name"
    }
    return [lindex $found 0]
}

# Positions on the placement grid: sites in x and rows in y, counted from the core origin, rounded up so that no gap
# shrinks below its setting
proc snap {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / $dbu}]
set bank_height [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / $dbu}]
set control_width [expr {[[[ord::get_db] findMaster $control_master] getWidth] / $dbu}]
set control_height [expr {[[[ord::get_db] findMaster $control_master] getHeight] / $dbu}]

# Bank array
# Two columns of four, centred in x above the south band. Rows face each other in pairs: the lower row of a pair is
# mirrored (MX) so that its pins face up, the upper row is R0 with its pins down, and the channel between them holds
# each bank's address, write and capture registers. Bank 2r is west and bank 2r+1 east in row r.
set array_width [expr {2 * $bank_width + $bank_column_gap}]
set array_x0 [snap [expr {($core_x0 + $core_x1 - $array_width) / 2}] $core_x0 $site_width]
set column_x [list $array_x0 [snap [expr {$array_x0 + $bank_width + $bank_column_gap}] $core_x0 $site_width]]
set row_y {}
set y [expr {$core_y0 + $south_band}]
foreach gap [list $bank_channel $bank_pair_gap $bank_channel {}] {
    lappend row_y [snap $y $core_y0 $row_height]
    if {$gap ne {}} {
        set y [expr {[lindex $row_y end] + $bank_height + $gap}]
    }
}
foreach row {0 1 2 3} orientation {MX R0 MX R0} {
    foreach column {0 1} {
        set bank [find_macro $bank_master u_bank[expr {2 * $row + $column}]]
        place $bank [lindex $column_x $column] [lindex $row_y $row] $orientation
    }
}
set array_x1 [expr {[lindex $column_x 1] + $bank_width}]
set array_y1 [expr {[lindex $row_y 3] + $bank_height}]

# Control macros
# One row flush with the north core edge, pins facing south, u_conn_table at the west end nearest the uplinks.
set control_row_width [expr {4 * $control_width + 3 * $control_gap}]
set x [snap [expr {($core_x0 + $core_x1 - $control_row_width) / 2}] $core_x0 $site_width]
set y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $control_height) / $row_height) * $row_height}]
foreach name $control_order {
    place [find_macro $control_master $name] $x $y R0
    set x [snap [expr {$x + $control_width + $control_gap}] $core_x0 $site_width]
}
if {$y < $array_y1 + 2 * $macro_halo} {
    error "macros: the core is too small for the bank array and the control row"
}

# Keep-out halos: no rows within the halo of a macro, and a hard blockage over it so that global placement keeps out too
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        create_blockage -region [list \
            [expr {max($core_x0, [$box xMin] / $dbu - $macro_halo)}] [expr {max($core_y0, [$box yMin] / $dbu - $macro_halo)}] \
            [expr {min($core_x1, [$box xMax] / $dbu + $macro_halo)}] [expr {min($core_y1, [$box yMax] / $dbu + $macro_halo)}]]
    }
}

# Channel mouths
# Soft blockages at both ends of each channel keep the placer from packing the mouths that the channel's wires leave by.
foreach pair {0 1} {
    set bottom [expr {[lindex $row_y [expr {2 * $pair}]] + $bank_height + $macro_halo}]
    set top [expr {[lindex $row_y [expr {2 * $pair + 1}]] - $macro_halo}]
    create_blockage -soft -region [list $array_x0 $bottom [expr {$array_x0 + $channel_mouth}] $top]
    create_blockage -soft -region [list [expr {$array_x1 - $channel_mouth}] $bottom $array_x1 $top]
}

puts [format "macros: bank array %.1f to %.1f um in x, %.1f to %.1f um in y; control row at y %.1f um" \
    $array_x0 $array_x1 [lindex $row_y 0] $array_y1 $y]
save_stage macros
