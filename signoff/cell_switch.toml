# Sign-off of the cell switch chip, flat with its pad ring

include = "signoff/cell_switch.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/placed.def"
gds = "build/flow/cell_switch.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Uplink ready: the project's budget of 8.0 ns from link_clk to the pad, held 1.0 ns at the decoder
[[timing.port]]
name = "ul*_ready"
modes = ["func", "bist"]
output_ns = [-1.0, 2.0]

# Corners: the pads' own Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["dl*_data[0]"]
stage = "layout"
reason = "the scan flops, chains and enable tree are added in layout; every flop takes its data input while scan_en is low, and a chain's end reaches dlN_data[0] through the scan output mux, whose scan input the RTL ties low"
