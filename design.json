{
  "top": "renamer",
  "files": [
    "rtl/ren_reset_sync.sv",
    "rtl/ren_sync.sv",
    "rtl/ren_clock_gate.sv",
    "rtl/ren_sram_64x28.sv",
    "rtl/ren_rf_64x64.sv",
    "rtl/ren_free_list.sv",
    "rtl/ren_snapshot.sv",
    "rtl/ren_reg_port.sv",
    "rtl/ren_dep.sv",
    "rtl/ren_map.sv",
    "rtl/ren_busy.sv",
    "rtl/ren_retire_map.sv",
    "rtl/renamer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "renamer_tb",
    "files": ["tb/ren_model.sv", "tb/renamer_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=deps +seed=1",
      "+test=stall_tag +seed=2",
      "+test=stall_snap +seed=3",
      "+test=stall_credit +seed=4",
      "+test=free_lanes +seed=5",
      "+test=flush_storm +seed=6",
      "+test=full_flush +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_reg +seed=9",
      "+test=reset_both +seed=10",
      "+test=regport +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ren_model.sv",
  "macros": ["fakeram7_64x28", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_groups_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
