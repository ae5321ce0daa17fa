{
  "top": "dsk_lane",
  "files": [
    "rtl/dsk_pkg.sv",
    "rtl/dsk_sram_256x64.sv",
    "rtl/dsk_am_search.sv",
    "rtl/dsk_am_lock.sv",
    "rtl/dsk_lane_id.sv",
    "rtl/dsk_realign.sv",
    "rtl/dsk_fifo_wr.sv",
    "rtl/dsk_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bowfell_dsk_tb",
    "files": [
      "rtl/dsk_clock_gate.sv",
      "rtl/dsk_sram_256x128.sv",
      "rtl/dsk_skew_stamp.sv",
      "rtl/dsk_skew_calc.sv",
      "rtl/dsk_round_timer.sv",
      "rtl/dsk_rd_ctrl.sv",
      "rtl/dsk_xbar.sv",
      "rtl/dsk_out.sv",
      "rtl/dsk_trigger.sv",
      "rtl/dsk_history.sv",
      "rtl/dsk_skew.sv",
      "rtl/dsk_sync.sv",
      "rtl/dsk_rst_sync.sv",
      "rtl/dsk_clk_alive.sv",
      "rtl/dsk_mgmt_xfer.sv",
      "rtl/dsk_regs.sv",
      "rtl/dsk_event_counter.sv",
      "rtl/dsk_counters.sv",
      "rtl/dsk_timestamp.sv",
      "rtl/bowfell_dsk.sv",
      "tb/dsk_tb_pkg.sv",
      "tb/fakeram_256x128.sv",
      "model/dsk_ref_pkg.sv",
      "tb/bowfell_dsk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rounds +seed=2",
      "+test=offsets +seed=3",
      "+test=late +seed=5",
      "+test=capacity +seed=6",
      "+test=resets +seed=7",
      "+test=dark +seed=8",
      "+test=regport +seed=10",
      "+test=line_errors +seed=11",
      "+test=round_phase +seed=12",
      "+test=step_sweep +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsk_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/fakeram_256x128.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/dsk_lane.func.sdc"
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
