{
  "top": "hambo_fpc",
  "files": ["rtl/hambo_pkg.sv", "rtl/clock_gate.sv", "rtl/force_round12.sv", "rtl/force_normalize.sv",
            "rtl/force_product_round.sv", "rtl/force_split_product.sv", "rtl/force_fixed_shift.sv",
            "rtl/force_fixed_sign.sv", "rtl/force_delay_line.sv", "rtl/delay_buffer.sv", "rtl/force_seed_table.sv",
            "rtl/force_tile.sv", "rtl/sync_2ff.sv", "rtl/sram_256x128.sv",
            "rtl/config_crossing.sv", "rtl/status_crossing.sv", "rtl/ring_segment.sv",
            "rtl/source_buffer.sv", "rtl/target_buffer.sv", "rtl/pass_scheduler.sv",
            "rtl/source_transport.sv", "rtl/target_broadcast.sv", "rtl/tile_column.sv",
            "rtl/reduction_tree.sv", "rtl/flag_delay_line.sv", "rtl/accumulator_bank.sv",
            "rtl/hambo_fpc.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}, {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "hambo_fpc_tb", "files": ["tb/hambo_fpc_tb.sv"], "inc": [], "seconds": 40,
            "data": ["tests/cases/top", "tests/cases/top_coincident", "tests/cases/top_softening_sign"],
            "plusargs": ["+test=workload +period_ns=0.833", "+test=stalls +seed=1 +period_ns=0.833",
                         "+test=stalls +seed=2 +period_ns=0.833", "+test=short +period_ns=0.833",
                         "+test=edge +period_ns=0.833", "+test=ring_update +period_ns=0.833",
                         "+test=ring_update +ring_phase_ns=12.37 +period_ns=0.833", "+test=resets +period_ns=0.833",
                         "+test=crossing +sweep=ring +period_ns=0.833", "+test=crossing +sweep=clk +period_ns=0.833",
                         "+test=short +cases=tests/cases/top_coincident +period_ns=0.833",
                         "+test=short +cases=tests/cases/top_softening_sign +period_ns=0.833"]},
  "spec": "doc/interface.rst",
  "model": "model/hambo_model.py",
  "macros": ["fakeram_256x128", "force_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/square/hambo_fpc.tcl", "sdc": ["constraints/hambo_fpc.sdc"]},
  "goal": {"figure": "bench_interactions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
