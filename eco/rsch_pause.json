{
  "top": "rsch",
  "files": [
    "build/rsch_pause/src/rtl/rsch_pkg.sv",
    "build/rsch_pause/src/rtl/rsch_clock_gate.sv",
    "build/rsch_pause/src/rtl/rsch_sync.sv",
    "build/rsch_pause/src/rtl/rsch_reset_sync.sv",
    "build/rsch_pause/src/rtl/rsch_sram_req.sv",
    "build/rsch_pause/src/rtl/rsch_sram_sb.sv",
    "build/rsch_pause/src/rtl/rsch_intake.sv",
    "build/rsch_pause/src/rtl/rsch_bank_slice.sv",
    "build/rsch_pause/src/rtl/rsch_weight.sv",
    "build/rsch_pause/src/rtl/rsch_grant.sv",
    "build/rsch_pause/src/rtl/rsch_accept.sv",
    "build/rsch_pause/src/rtl/rsch_matcher.sv",
    "build/rsch_pause/src/rtl/rsch_bank_timers.sv",
    "build/rsch_pause/src/rtl/rsch_cmd_builder.sv",
    "build/rsch_pause/src/rtl/rsch_scoreboard.sv",
    "build/rsch_pause/src/rtl/rsch_config.sv",
    "build/rsch_pause/src/rtl/rsch_regport.sv",
    "build/rsch_pause/src/rtl/rsch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsch_tb",
    "files": [
      "build/rsch_pause/src/model/rsch_model.sv",
      "build/rsch_pause/src/tb/rsch_tb.sv",
      "build/rsch_pause/src/tb/rsch_payload_check.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,fairness",
      "+test=collide",
      "+test=lengths,full",
      "+test=range",
      "+test=timing",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reg_phase",
      "+test=holds,hold_window",
      "+test=mix",
      "+test=pause"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rsch_pause/src/model/rsch_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rsch_func.sdc",
      "constraints/rsch_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
