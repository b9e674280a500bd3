# Timing of a stage's database in one mode, at one corner or at both, on estimated or extracted parasitics

source flow/settings.tcl
source flow/load.tcl
set stage $::env(TIMING_STAGE)
set sdc $::env(TIMING_SDC)
set corner $::env(TIMING_CORNER)
if {$corner eq "both"} {
    open_stage_corners $stage
} else {
    foreach lib [set ::${corner}_libs] {
        read_liberty $lib
    }
    read_db $build/$stage.odb
}
set ::clock_tree_built 1
read_sdc $sdc
read_wire_values
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
} else {
    estimate_parasitics -placement
}

source flow/report.tcl
# Reports on other parasitics than the stage's own carry a tag in their names
set tag [expr {[info exists ::env(TIMING_TAG)] ? "_$::env(TIMING_TAG)" : ""}]
set name ${stage}${tag}_[file rootname [file tail $sdc]]_$corner
report_placed_timing $build/${name}_timing.txt
if {$corner eq "slow" && [file rootname [file tail $sdc]] eq "func"} {
    report_clock_figures $build/${stage}${tag}_clocks.txt
}
