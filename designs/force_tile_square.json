{
  "top": "force_tile",
  "files": ["rtl/hambo_pkg.sv", "rtl/clock_gate.sv", "rtl/force_round12.sv", "rtl/force_normalize.sv",
            "rtl/force_product_round.sv", "rtl/force_split_product.sv", "rtl/force_fixed_shift.sv",
            "rtl/force_fixed_sign.sv", "rtl/force_delay_line.sv", "rtl/delay_buffer.sv", "rtl/force_seed_table.sv",
            "rtl/force_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "force_tile_tb", "files": ["tb/force_tile_tb.sv"], "inc": [], "seconds": 10,
            "data": ["tests/cases/tile"],
            "plusargs": ["+test=basic +period_ns=0.833", "+test=random +period_ns=0.833",
                         "+test=config +period_ns=0.833", "+test=random +reset_at=1500 +period_ns=0.833",
                         "+test=config +reset_at=200 +period_ns=0.833",
                         "+test=config +reset_at=209 +period_ns=0.833", "+test=workload +period_ns=0.833",
                         "+test=coincident +period_ns=0.833"]},
  "spec": "doc/interface.rst",
  "model": "model/hambo_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/square/force_tile.tcl", "sdc": ["constraints/force_tile.sdc"]},
  "goal": {"figure": "bench_interactions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
