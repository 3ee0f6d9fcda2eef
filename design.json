{
  "top": "rsch",
  "files": [
    "rtl/rsch_pkg.sv",
    "rtl/rsch_clock_gate.sv",
    "rtl/rsch_sync.sv",
    "rtl/rsch_reset_sync.sv",
    "rtl/rsch_sram_req.sv",
    "rtl/rsch_sram_sb.sv",
    "rtl/rsch_intake.sv",
    "rtl/rsch_bank_slice.sv",
    "rtl/rsch_weight.sv",
    "rtl/rsch_grant.sv",
    "rtl/rsch_accept.sv",
    "rtl/rsch_matcher.sv",
    "rtl/rsch_bank_timers.sv",
    "rtl/rsch_cmd_builder.sv",
    "rtl/rsch_scoreboard.sv",
    "rtl/rsch_config.sv",
    "rtl/rsch_regport.sv",
    "rtl/rsch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rsch_tb",
    "files": ["model/rsch_model.sv", "tb/rsch_tb.sv", "tb/rsch_payload_check.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency,fairness", "+test=collide", "+test=lengths", "+test=full",
                 "+test=range", "+test=timing", "+test=core_reset", "+test=reg_reset", "+test=reg_phase",
                 "+test=holds,hold_window", "+test=mix"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rsch_model.sv",
  "macros": ["fakeram7_256x34", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rsch_func.sdc", "constraints/rsch_shift.sdc"]},
  "goal": {"figure": "bench_read_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
