# Sign-off of the cell switch chip, flat with its pad ring

include = "signoff/cell_switch.limits.toml"
design = "design.json"

# Build folder of the signed-off layout, the ECO build (make eco)
[vars]
flow = "build/flow_eco"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/cell_switch.gds"

# The kit's views, with the pad and bond pad LEFs that the layout places
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Power: the heavier half of the power virus, BIST on all twelve macros at once (243.5 mW at typical against 181.3 mW
# for the broadcast of alternating bits), over the window that the run marks, with the drop at the slow corner
[power]
workload = "+test=bist +seed=10"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
corner = "slow_1p08V_125C"

# Decks: the kit's main DRC rules, without the extra ones, as a release of over 10,000 cells runs them
[decks]
extra_rules = false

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


[[crossing]]
scheme = "synchroniser"
from = ["u_core.gen_*.u_fifo.write_code", "u_core.gen_*.u_fifo.read_code"]
reason = "Gray-coded FIFO pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.*.request_toggle", "u_core.u_ring.*.acknowledge_toggle"]
reason = "request or acknowledge toggle of a ring node"

[[crossing]]
scheme = "synchroniser"
from = ["dl*_hold"]
reason = "downlink hold from the receiver, asynchronous to the link clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_control.uplink_open", "u_core.u_control.uplink_accept"]
reason = "uplink open and accept levels from the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset.u_*_sync.stage2", "u_core.u_reset.u_*_copy_*.stage2"]
reason = "reset level of another domain, copied or echoed back"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "ring_rst_n"]
to = ["u_core.u_reset.u_*_sync.stage1", "u_core.u_reset.u_*_sync.stage2"]
reason = "reset pads into their synchronizers, and the FIFO and uplink ready resets combine the core and link pads before theirs"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.*.held_address", "u_core.u_ring.*.held_data", "u_core.u_ring.*.held_write"]
reason = "held by the ring node until acknowledged, and read only while the synchronized request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.*.reply_data", "u_core.u_ring.*.reply_error"]
to = ["u_core.u_ring.*.result"]
reason = "written with the acknowledge toggle, and read only when the synchronized acknowledge closes the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.gen_*.u_fifo.storage"]
reason = "FIFO word written before the pointer that announces it, and read only while the synchronized write pointer shows it"

# Output pads into the board
# The limits give every pad a board load of 10 pF, over the output pad's Liberty limits on slew and load (at most
# 2.6 pF and 1.2 ns), while its tables reach that load; the pad's own pin is held to its tables' range.
[[timing.macro_pin]]
name = ["u_pad_dl*_clk.u_cell/pad", "u_pad_dl*_data_*.u_cell/pad", "u_pad_dl*_valid.u_cell/pad", "u_pad_dl*_sof.u_cell/pad",
        "u_pad_ul*_ready.u_cell/pad", "u_pad_ring_out.u_cell/pad"]
reason = "the board's 10 pF load at every output pad lies beyond the pad's Liberty limits but within its tables"
