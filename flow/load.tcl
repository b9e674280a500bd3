# Opening and saving the database of a stage

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_wire_values {} {
    source $::platform/setRC.tcl
}

proc open_stage {name {timing 1}} {
    read_libraries
    read_db $::build/$name.odb
    if {$timing} {
        read_sdc $::flow_sdc
        read_wire_values
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

# Slow and fast corners in one session, for repair after the tree
proc open_stage_corners {name} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $::build/$name.odb
}
