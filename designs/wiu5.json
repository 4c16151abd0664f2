{
  "top": "wiu5",
  "files": [
    "build/wiu5_src/rtl/wiu_sync.sv",
    "build/wiu5_src/rtl/wiu_clock_gate.sv",
    "build/wiu5_src/rtl/wiu_rf_ram.sv",
    "build/wiu5_src/rtl/wiu_list_ram.sv",
    "build/wiu5_src/rtl/wiu_ib_ram.sv",
    "build/wiu5_src/rtl/wiu_warp_ram.sv",
    "build/wiu5_src/rtl/wiu_quad_arbiter.sv",
    "build/wiu5_src/rtl/wiu_quad_staging.sv",
    "build/wiu5_src/rtl/wiu_quad_scoreboard.sv",
    "build/wiu5_src/rtl/wiu_quad_issue.sv",
    "build/wiu5_src/rtl/wiu_quad_list.sv",
    "build/wiu5_src/rtl/wiu_quad_events.sv",
    "build/wiu5_src/rtl/wiu_quad_collect.sv",
    "build/wiu5_src/rtl/wiu_quad_write.sv",
    "build/wiu5_src/rtl/wiu_quad_slice.sv",
    "build/wiu5_src/rtl/wiu5_quad.sv",
    "build/wiu5_src/rtl/wiu_spine_buffer.sv",
    "build/wiu5_src/rtl/wiu_spine_section.sv",
    "build/wiu5_src/rtl/wiu_spine_cfg_port.sv",
    "build/wiu5_src/rtl/wiu_spine_control.sv",
    "build/wiu5_src/rtl/wiu_spine_barrier.sv",
    "build/wiu5_src/rtl/wiu_spine_shared.sv",
    "build/wiu5_src/rtl/wiu_spine.sv",
    "build/wiu5_src/rtl/wiu5.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.851, "target_ns": 0.851},
    {"port": "cfg_clk", "period_ns": 3.333, "target_ns": 3.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wiu_tb",
    "files": [
      "build/wiu5_src/tb/wiu_tb_pkg.sv",
      "build/wiu5_src/tb/wiu_tb_front_end.sv",
      "build/wiu5_src/tb/wiu_tb_lanes.sv",
      "build/wiu5_src/tb/wiu_tb_cfg_master.sv",
      "build/wiu5_src/tb/wiu_tb_checks.sv",
      "build/wiu5_src/tb/wiu_tb.sv"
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
  "macros": ["wiu5_quad", "fakeregfile_128x64", "fakeregfile_32x46", "fakeregfile_64x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/wiu5/setup.tcl", "sdc": ["constraints/wiu.sdc"]},
  "goal": {"figure": "bench_issue_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
