{
  "top": "coosa_brc",
  "files": [
    "build/eco_source/rtl/brc_sync.sv",
    "build/eco_source/rtl/brc_clock_gate.sv",
    "build/eco_source/rtl/brc_band_input.sv",
    "build/eco_source/rtl/brc_booth_mult.sv",
    "build/eco_source/rtl/brc_csa_tree.sv",
    "build/eco_source/rtl/brc_fir_band.sv",
    "build/eco_source/rtl/brc_band_sum.sv",
    "build/eco_source/rtl/brc_coef_bank.sv",
    "build/eco_source/rtl/brc_snap_ram.sv",
    "build/eco_source/rtl/brc_noise_ram.sv",
    "build/eco_source/rtl/brc_weight_ram.sv",
    "build/eco_source/rtl/brc_basis_ram.sv",
    "build/eco_source/rtl/brc_capture.sv",
    "build/eco_source/rtl/brc_cos_table.sv",
    "build/eco_source/rtl/brc_correlator.sv",
    "build/eco_source/rtl/brc_weight_unit.sv",
    "build/eco_source/rtl/brc_coef_synth.sv",
    "build/eco_source/rtl/brc_update_seq.sv",
    "build/eco_source/rtl/brc_reg_bank.sv",
    "build/eco_source/rtl/brc_reg_bridge.sv",
    "build/eco_source/rtl/coosa_brc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coosa_brc_tb",
    "files": [
      "build/eco_source/model/brc_model.sv",
      "build/eco_source/tb/coosa_brc_tb.sv"
    ],
    "inc": [
      "build/eco_source/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=deskew +seed=2",
      "+test=quiet +seed=3",
      "+test=alignment +seed=4",
      "+test=weights +seed=5",
      "+test=restart +seed=6",
      "+test=cancel +seed=7",
      "+test=load +seed=8",
      "+test=macros +seed=9",
      "+test=reset_traffic +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=clear_at_swap +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco_source/model/brc_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "fakeram7_64x21",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
