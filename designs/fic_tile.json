{
  "top": "fic_tile",
  "files": [
    "rtl/fic_tile.v",
    "rtl/fic_tile_alu.v",
    "rtl/fic_tile_cfg_frame.v",
    "rtl/fic_tile_flag.v",
    "rtl/fic_tile_lut.v",
    "rtl/fic_tile_onehot_mux.v",
    "rtl/fic_tile_out_select.v",
    "rtl/fic_tile_packer.v",
    "rtl/fic_tile_word_select.v",
    "rtl/fic_clock_gate.v",
    "rtl/fic_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fic_tile_tb",
    "files": [
      "tb/model/fic_tile_model.sv",
      "tb/fic_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sweep +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=5",
      "+test=reset +seed=3",
      "+test=reset +seed=6",
      "+test=testmode +seed=7",
      "+test=workload +seed=4"
    ]
  },
  "spec": "doc/tile.rst",
  "model": "tb/model/fic_tile_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fic_tile/tile.mk",
    "sdc": [
      "constraints/fic_tile/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
