# Floorplan: die and core from the netlist's area, rows, tracks and the pad ring

source flow/settings.tcl
source flow/load.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $top
read_sdc $flow_sdc
read_wire_values

# Area of cells and macros
# Flops are counted at their scan twin's area, because every one of them is swapped after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core and die
# The core is square at the target utilization; the die adds the ring band, the pads, the bond pads and the seal ring.
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set rows [expr {int(ceil($core_side / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set io_offset [expr {$bondpad_size + $sealring_offset}]
set die_from_core [expr {ceil(max($core_width, $core_height) + 2 * ($ring_band + $pad_height + $io_offset))}]

# The busiest side must hold its pads between the two corners.
set busiest_side [tcl::mathfunc::max {*}[lmap {side pads} $pad_sides { llength $pads }]]
set die_from_pads [expr {$busiest_side * $pad_width + 2 * ($pad_height + $io_offset)}]
set die_side [expr {max($die_from_core, $die_from_pads)}]
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um (from core %.0f, from pads %.0f)" \
    $cell_area $macro_area $core_width $core_height $die_side $die_from_core $die_from_pads]

initialize_floorplan -site $core_site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch $site_width -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source flow/pads.tcl

save_stage floorplan
