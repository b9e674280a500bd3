{
  "top": "cell_switch",
  "files": [
    "rtl/beam_registers.sv",
    "rtl/bist_registers.sv",
    "rtl/buffer_bank.sv",
    "rtl/cdc_fifo.sv",
    "rtl/cell_assembler.sv",
    "rtl/cell_switch.sv",
    "rtl/channel_registers.sv",
    "rtl/channel_tx.sv",
    "rtl/chip_control.sv",
    "rtl/chip_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/conn_lookup.sv",
    "rtl/error_registers.sv",
    "rtl/event_counter.sv",
    "rtl/matcher.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mem_scrubber.sv",
    "rtl/pad_input.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_output.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/queue_list.sv",
    "rtl/queue_manager.sv",
    "rtl/read_xbar.sv",
    "rtl/register_ring.sv",
    "rtl/reset_control.sv",
    "rtl/reset_mux.sv",
    "rtl/ring_node.sv",
    "rtl/round_robin_pick.sv",
    "rtl/scan_out_mux.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_access.sv",
    "rtl/switch_core.sv",
    "rtl/sync_cell.sv",
    "rtl/table_port.sv",
    "rtl/uplink_registers.sv",
    "rtl/uplink_rx.sv",
    "rtl/write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cell_switch_tb",
    "files": [
      "model/cell_switch_model.sv",
      "tb/cell_switch_bench_pkg.sv",
      "tb/cell_switch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=multicast +seed=2",
      "+test=oversub +seed=3",
      "+test=backpressure +seed=4",
      "+test=malformed +seed=5",
      "+test=ecc +seed=6",
      "+test=reset_link +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ring +seed=9",
      "+test=bist +seed=10",
      "+test=broadcast +seed=11",
      "+test=reset_core +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cell_switch_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
