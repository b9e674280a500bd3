# Netlist of a stage's database, and a copy of it for equivalence with the RTL

source flow/settings.tcl
source flow/load.tcl
set stage $::env(NETLIST_STAGE)
open_stage $stage 0
write_verilog $build/$stage.v

# Copy for equivalence
# The scan enable reaches the flops through its input pad, which the checker sees only at its pins, so the copy ties
# every scan flop's enable low. Each scan output mux gets back the low scan input that the RTL gives it, so that
# dlN_data[0] is compared in test mode too. The database itself is not written back.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *.u_scan_out_mux.* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
set low [odb::dbNet_create $block scan_held_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_tie]
[$tie findITerm L_LO] connect $low
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
        set enable [$inst findITerm SCE]
        $enable disconnect
        $enable connect $low
    } elseif {[string match *.u_scan_out_mux.* [$inst getName]]} {
        set scan_out [$inst findITerm A1]
        $scan_out disconnect
        $scan_out connect $low
    }
}
write_verilog $build/${stage}_equivalence.v
