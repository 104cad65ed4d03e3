{
  "top": "nsu",
  "files": [
    "rtl/nsu_pkg.sv",
    "rtl/nsu_exp2_table.sv",
    "rtl/nsu_exp_argument_rows.sv",
    "rtl/nsu_exp_interpolation_rows.sv",
    "rtl/nsu_exp_table_read.sv",
    "rtl/nsu_rsqrt_table.sv",
    "rtl/nsu_clock_gate.sv",
    "rtl/nsu_sram_256x128.sv",
    "rtl/nsu_rf_128x64.sv",
    "rtl/nsu_beat_reduce.sv",
    "rtl/nsu_bf16_add.sv",
    "rtl/nsu_bf16_exp.sv",
    "rtl/nsu_bf16_mul.sv",
    "rtl/nsu_fp32_accumulate.sv",
    "rtl/nsu_fp32_add.sv",
    "rtl/nsu_fp32_div.sv",
    "rtl/nsu_fp32_exp.sv",
    "rtl/nsu_fp32_exp_lookup.sv",
    "rtl/nsu_fp32_max.sv",
    "rtl/nsu_fp32_mul.sv",
    "rtl/nsu_fp32_rsqrt.sv",
    "rtl/nsu_fp32_square.sv",
    "rtl/nsu_fp32_square_exp.sv",
    "rtl/nsu_fp32_third.sv",
    "rtl/nsu_fp32_to_bf16.sv",
    "rtl/nsu_fp8_round.sv",
    "rtl/nsu_multiplier_24.sv",
    "rtl/nsu_ratio_div.sv",
    "rtl/nsu_scale_mul.sv",
    "rtl/nsu_welford_combine.sv",
    "rtl/nsu_ingress.sv",
    "rtl/nsu_segment_reduce.sv",
    "rtl/nsu_merge.sv",
    "rtl/nsu_finalize.sv",
    "rtl/nsu_apply_lane.sv",
    "rtl/nsu_apply.sv",
    "rtl/nsu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "nsu_tb",
    "files": ["tb/nsu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=lengths",
      "+test=long_rows",
      "+test=config",
      "+test=merge_hold",
      "+test=gamma_beta",
      "+test=reset_traffic",
      "+test=reset_idle",
      "+test=reset_segment",
      "+test=numerics",
      "+test=workload",
      "+test=random",
      "+test=sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nsu_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
