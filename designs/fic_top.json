{
  "top": "fic_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "fab_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "bus_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "fab_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "bus_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fic_top_tb",
    "files": [
      "tb/model/fic_tile_model.sv",
      "tb/model/fic_region_model.sv",
      "tb/fic_top_reg_agent.sv",
      "tb/fic_top_stream_agent.sv",
      "tb/fic_top_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers +seed=1",
      "+test=frames +seed=1",
      "+test=streams +seed=1",
      "+test=streams +seed=2",
      "+test=join +seed=1",
      "+test=workload +seed=1",
      "+test=resets +seed=1",
      "+test=links +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=power +seed=1",
      "+test=power_loss +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/fic_region_model.sv",
  "macros": ["fic_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/fic_top/top.mk", "sdc": ["constraints/fic_top/func.sdc"]},
  "goal": {"figure": "bench_edge_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
