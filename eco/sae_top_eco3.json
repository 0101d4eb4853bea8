{
  "top": "sae_top",
  "files": ["build/eco3/src/rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sae_tb",
    "files": ["build/eco3/src/tb/sae_tb.sv"],
    "inc": ["build/eco3/src/tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=threshold",
      "+test=random +seed=1",
      "+test=same_index",
      "+test=evict_storm",
      "+test=drain",
      "+test=drain_ignored",
      "+test=numerics",
      "+test=framing",
      "+test=resets",
      "+test=registers",
      "+test=gate_idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sae_model.py",
  "macros": ["sae_slice", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["build/eco3/src/constraints/sae_top.sdc"]},
  "goal": {"figure": "bench_cycles_per_row", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
