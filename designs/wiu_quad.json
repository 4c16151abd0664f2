{
  "top": "wiu_quad",
  "files": [
    "rtl/wiu_clock_gate.sv",
    "rtl/wiu_rf_ram.sv",
    "rtl/wiu_list_ram.sv",
    "rtl/wiu_quad_arbiter.sv",
    "rtl/wiu_quad_staging.sv",
    "rtl/wiu_quad_scoreboard.sv",
    "rtl/wiu_quad_issue.sv",
    "rtl/wiu_quad_list.sv",
    "rtl/wiu_quad_events.sv",
    "rtl/wiu_quad_collect.sv",
    "rtl/wiu_quad_write.sv",
    "rtl/wiu_quad_slice.sv",
    "rtl/wiu_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.851, "target_ns": 0.851}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "wiu_tb",
    "instance": "dut.u_quad0",
    "files": [
      "sim/macros/fakeregfile_64x64.sv",
      "sim/macros/fakeram7_64x28.sv",
      "rtl/wiu_sync.sv",
      "rtl/wiu_ib_ram.sv",
      "rtl/wiu_warp_ram.sv",
      "rtl/wiu_spine_buffer.sv",
      "rtl/wiu_spine_section.sv",
      "rtl/wiu_spine_cfg_port.sv",
      "rtl/wiu_spine_control.sv",
      "rtl/wiu_spine_barrier.sv",
      "rtl/wiu_spine_shared.sv",
      "rtl/wiu_spine.sv",
      "rtl/wiu.sv",
      "tb/wiu_tb_pkg.sv",
      "tb/wiu_tb_front_end.sv",
      "tb/wiu_tb_lanes.sv",
      "tb/wiu_tb_cfg_master.sv",
      "tb/wiu_tb_checks.sv",
      "tb/wiu_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/*"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=stream",
      "+test=banks",
      "+test=lists",
      "+test=barrier",
      "+test=events",
      "+test=collectors",
      "+test=wbqueue",
      "+test=errors",
      "+test=resets",
      "+test=cfgreset",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wiu_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/wiu_quad/setup.tcl", "sdc": ["constraints/wiu_quad.sdc"]},
  "goal": {"figure": "bench_issue_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
