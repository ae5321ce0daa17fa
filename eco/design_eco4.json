{
  "top": "bowfell_dsk",
  "files": [
    "build/eco4/rtl/dsk_pkg.sv",
    "build/eco4/rtl/dsk_sram_256x64.sv",
    "build/eco4/rtl/dsk_am_search.sv",
    "build/eco4/rtl/dsk_am_lock.sv",
    "build/eco4/rtl/dsk_lane_id.sv",
    "build/eco4/rtl/dsk_realign.sv",
    "build/eco4/rtl/dsk_fifo_wr.sv",
    "build/eco4/rtl/dsk_lane.sv",
    "build/eco4/rtl/dsk_clock_gate.sv",
    "build/eco4/rtl/dsk_sram_256x128.sv",
    "build/eco4/rtl/dsk_skew_stamp.sv",
    "build/eco4/rtl/dsk_skew_calc.sv",
    "build/eco4/rtl/dsk_round_timer.sv",
    "build/eco4/rtl/dsk_rd_ctrl.sv",
    "build/eco4/rtl/dsk_xbar.sv",
    "build/eco4/rtl/dsk_out.sv",
    "build/eco4/rtl/dsk_trigger.sv",
    "build/eco4/rtl/dsk_history.sv",
    "build/eco4/rtl/dsk_skew.sv",
    "build/eco4/rtl/dsk_sync.sv",
    "build/eco4/rtl/dsk_rst_sync.sv",
    "build/eco4/rtl/dsk_clk_alive.sv",
    "build/eco4/rtl/dsk_mgmt_xfer.sv",
    "build/eco4/rtl/dsk_regs.sv",
    "build/eco4/rtl/dsk_event_counter.sv",
    "build/eco4/rtl/dsk_counters.sv",
    "build/eco4/rtl/dsk_timestamp.sv",
    "build/eco4/rtl/bowfell_dsk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bowfell_dsk_tb",
    "files": [
      "build/eco4/tb/dsk_tb_pkg.sv",
      "build/eco4/model/dsk_ref_pkg.sv",
      "build/eco4/tb/bowfell_dsk_tb.sv"
    ],
    "inc": [
      "build/eco4/tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rounds +seed=2 +parity_flips",
      "+test=offsets +seed=3",
      "+test=late +seed=5",
      "+test=capacity +seed=6",
      "+test=resets +seed=7",
      "+test=dark +seed=8",
      "+test=regport +seed=10",
      "+test=line_errors +seed=11",
      "+test=round_phase +seed=12",
      "+test=step_sweep +seed=13",
      "+test=no_fit_place +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco4/model/dsk_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "build/eco4/tb/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "build/eco4/tb/fakeram_256x128.sv"
      ]
    },
    {
      "name": "dsk_lane"
    },
    {
      "name": "dsk_skew"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/bowfell_dsk.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
