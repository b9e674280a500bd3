# Hand-off views of the final database: abstract and netlists, one mode's constraints, or one corner's timing model

source flow/settings.tcl
source flow/load.tcl
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)

# Corner libraries: slow_1p08V_125C reads the slow set, and so on
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow_1p08V_125C"}]
foreach lib [set [lindex [split $corner _] 0]_libs] {
    read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1

switch $view {
    layout {
        write_abstract_lef -bloat_occupied_layers $out/$top.lef
        write_verilog -remove_cells [concat $fill_cells sg13g2_antennanp] $out/$top.v
        write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/$top.pg.v
    }
    sdc {
        set mode $::env(HANDOFF_MODE)
        read_sdc constraints/$mode.sdc
        write_sdc -map_hpins $out/${top}_$mode.sdc
    }
    liberty {
        # The model carries no board drive, so that the user's own drive and load apply at every pin: the driving cell
        # would otherwise count into each arc from an input.
        rename set_driving_cell board_driving_cell
        proc set_driving_cell {args} {}
        read_sdc $flow_sdc
        rename set_driving_cell {}
        rename board_driving_cell set_driving_cell

        read_spef $::env(HANDOFF_SPEF)
        write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
    }
    default {
        error "unknown view $view"
    }
}
