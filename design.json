{
  "top": "bfe",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_2p.v",
    "rtl/admit.v",
    "rtl/cfg_bridge.v",
    "rtl/cfg_counter.v",
    "rtl/cfg_regs.v",
    "rtl/lfsr.v",
    "rtl/mbist.v",
    "rtl/plane.v",
    "rtl/plane_buffer.v",
    "rtl/plane_output.v",
    "rtl/plane_sw2.v",
    "rtl/plane_sw4.v",
    "rtl/reorder_crossbar.v",
    "rtl/reorder_egress.v",
    "rtl/reorder_header.v",
    "rtl/reorder_input.v",
    "rtl/reorder_port.v",
    "rtl/reorder_release.v",
    "rtl/reorder_rr.v",
    "rtl/reorder_tags.v",
    "rtl/rr_arbiter.v",
    "rtl/spray_lane.v",
    "rtl/spray_lane_fifo.v",
    "rtl/spray_lfsr.v",
    "rtl/spray_port.v",
    "rtl/bfe.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk1",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk2",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk3",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfe_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "tb/cells/INVx2_ASAP7_75t_R.v",
      "tb/cells/AO22x2_ASAP7_75t_R.v",
      "tb/bfe_tb.sv"
    ],
    "inc": [
      ".",
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_flow",
      "+test=ordering",
      "+test=drops",
      "+test=errors",
      "+test=planes",
      "+test=bist",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_sweep",
      "+test=both_reset",
      "+test=plane_order +plane=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfe_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "plane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bfe/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Early Capture for Boundary Scan Timing Measurements"
    ]
  }
}