# Netlist of a stage's database, for equivalence with the RTL
# The scan enable reaches the flops through its input pad, which the checker sees only at its pins, so the copy for
# equivalence ties every scan flop's enable low; the database itself is not written back.

source flow/settings.tcl
source flow/load.tcl
open_stage $::env(NETLIST_STAGE) 0

set block [ord::get_db_block]
set low [odb::dbNet_create $block scan_enable_held_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_enable_tie]
[$tie findITerm L_LO] connect $low
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
        set enable [$inst findITerm SCE]
        $enable disconnect
        $enable connect $low
    }
}
write_verilog $build/$::env(NETLIST_STAGE).v
