{
  "top": "hambo_fpc",
  "files": ["rtl/hambo_pkg.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv", "rtl/sram_256x128.sv", "rtl/force_seed_table.sv", "rtl/force_tile.sv", "rtl/hambo_fpc.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}, {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "hambo_fpc_tb", "files": ["tb/hambo_fpc_tb.sv"], "inc": [], "data": ["tests/cases/top"], "seconds": 30,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/hambo_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/hambo_fpc/config.tcl", "sdc": ["constraints/hambo_fpc.sdc"]},
  "goal": {"figure": "bench_interactions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
