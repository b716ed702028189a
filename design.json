{
  "top": "coosa_brc",
  "files": [
    "rtl/brc_sync.sv",
    "rtl/brc_clock_gate.sv",
    "rtl/brc_band_input.sv",
    "rtl/brc_booth_mult.sv",
    "rtl/brc_csa_tree.sv",
    "rtl/brc_fir_band.sv",
    "rtl/brc_band_sum.sv",
    "rtl/brc_coef_bank.sv",
    "rtl/brc_snap_ram.sv",
    "rtl/brc_noise_ram.sv",
    "rtl/brc_weight_ram.sv",
    "rtl/brc_basis_ram.sv",
    "rtl/brc_capture.sv",
    "rtl/brc_cos_table.sv",
    "rtl/brc_correlator.sv",
    "rtl/brc_weight_unit.sv",
    "rtl/brc_coef_synth.sv",
    "rtl/brc_update_seq.sv",
    "rtl/brc_reg_bank.sv",
    "rtl/brc_reg_bridge.sv",
    "rtl/coosa_brc.sv"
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
      "model/brc_model.sv",
      "tb/coosa_brc_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/brc_model.sv",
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
