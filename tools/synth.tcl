# Synthesis of the chip, pads and macro wrappers included

set build $::env(SYNTH_BUILD)
set_thread_count $::env(THREADS)

# Libraries: the first file sets the time unit, so the standard cells come first
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef -library $lef
}

# Pads are instantiated in the RTL and must never serve as buffers
set_dont_use {sg13g2_IOPad*}

# Registers stay as written, each with its own polarity, so that equivalence and the RTL checks pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# NUM_BEAMS is given to the top only when make sets it; otherwise the RTL's default stands.
if {$::env(NUM_BEAMS) ne ""} {
    read_rtl -top $::env(SYNTH_TOP) -parameter NUM_BEAMS=$::env(NUM_BEAMS) {*}$::env(SYNTH_SOURCES)
} else {
    read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $build/stages

report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
report_checks -path_count 20 > $build/synth_paths.txt
write_netlist $build/synth.v
