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
