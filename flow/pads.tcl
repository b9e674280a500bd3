# Pad ring: rows, pads by the pad table, corners, fillers and bond pads

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Pad cells by the name of their wrapper
set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        regexp {^(u_pad_[^./]+)} [$inst getName] -> wrapper
        dict lappend pad_cells $wrapper [$inst getName]
    }
}
set placed {}
foreach {side wrappers} $pad_sides {
    set names {}
    foreach wrapper $wrappers {
        if {![dict exists $pad_cells $wrapper] || [llength [dict get $pad_cells $wrapper]] != 1} {
            error "pads: $wrapper must hold exactly one pad cell"
        }
        lappend names [dict get $pad_cells $wrapper]
        lappend placed $wrapper
    }
    # The pad rows run west to east and south to north, so the east side's table order is reversed.
    if {$side eq "east"} {
        set names [lreverse $names]
    }
    place_pads -row IO_[string toupper $side] $names
}
set unplaced [lmap wrapper [dict keys $pad_cells] { expr {$wrapper in $placed ? [continue] : $wrapper} }]
if {[llength $unplaced]} {
    error "pads: not in the pad table: $unplaced"
}

place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment

# Bond pads outside each pad, centred on its 80 um width
foreach name [concat {*}[dict values $pad_cells]] {
    place_bondpad -bond bondpad_70x70 $name -offset [list 5.0 [expr {-$bondpad_size}]]
}
remove_io_rows
