{
  "top": "cahir_csir",
  "files": ["build/cahir_csir/c2/sources/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8695, "target_ns": 0.8695},
    {"port": "phy_clk", "period_ns": 1.5625, "target_ns": 1.5625}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "phy_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cahir_csir_tb",
    "files": ["build/cahir_csir/c2/sources/tb/cahir_csir_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 17,
    "timescale": "1ns/10fs",
    "plusargs": [
      "+test=workload",
      "+test=grouping +seed=2",
      "+test=capacity +seed=3",
      "+test=discard +seed=4",
      "+test=free_half +seed=5",
      "+test=events +seed=6",
      "+test=phy_reset +seed=7",
      "+test=core_reset +seed=8",
      "+test=both_resets +seed=9 +verilator+rand+reset+2",
      "+test=lite_phase +seed=10",
      "+test=random +seed=11 +verilator+rand+reset+2",
      "+test=reset_edges +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cahir_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
