{
  "top": "wiu",
  "files": [
    "build/eco/src/rtl/wiu_sync.sv",
    "build/eco/src/rtl/wiu_clock_gate.sv",
    "build/eco/src/rtl/wiu_rf_ram.sv",
    "build/eco/src/rtl/wiu_list_ram.sv",
    "build/eco/src/rtl/wiu_ib_ram.sv",
    "build/eco/src/rtl/wiu_warp_ram.sv",
    "build/eco/src/rtl/wiu_quad_arbiter.sv",
    "build/eco/src/rtl/wiu_quad_staging.sv",
    "build/eco/src/rtl/wiu_quad_scoreboard.sv",
    "build/eco/src/rtl/wiu_quad_issue.sv",
    "build/eco/src/rtl/wiu_quad_list.sv",
    "build/eco/src/rtl/wiu_quad_events.sv",
    "build/eco/src/rtl/wiu_quad_collect.sv",
    "build/eco/src/rtl/wiu_quad_write.sv",
    "build/eco/src/rtl/wiu_quad_slice.sv",
    "build/eco/src/rtl/wiu_quad.sv",
    "build/eco/src/rtl/wiu_spine_buffer.sv",
    "build/eco/src/rtl/wiu_spine_section.sv",
    "build/eco/src/rtl/wiu_spine_cfg_port.sv",
    "build/eco/src/rtl/wiu_spine_control.sv",
    "build/eco/src/rtl/wiu_spine_barrier.sv",
    "build/eco/src/rtl/wiu_spine_shared.sv",
    "build/eco/src/rtl/wiu_spine.sv",
    "build/eco/src/rtl/wiu.sv"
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
      "build/eco/src/tb/wiu_tb_pkg.sv",
      "build/eco/src/tb/wiu_tb_front_end.sv",
      "build/eco/src/tb/wiu_tb_lanes.sv",
      "build/eco/src/tb/wiu_tb_cfg_master.sv",
      "build/eco/src/tb/wiu_tb_checks.sv",
      "build/eco/src/tb/wiu_tb.sv"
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
  "macros": ["wiu_quad", "fakeregfile_128x64", "fakeregfile_32x46", "fakeregfile_64x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/wiu/setup.tcl", "sdc": ["constraints/wiu.sdc"]},
  "goal": {"figure": "bench_issue_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
