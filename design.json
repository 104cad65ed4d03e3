{
  "top": "nsu",
  "files": [
    "rtl/nsu_pkg.sv",
    "rtl/nsu_exp2_table.sv",
    "rtl/nsu_rsqrt_table.sv",
    "rtl/nsu_clock_gate.sv",
    "rtl/nsu_sram_256x128.sv",
    "rtl/nsu_rf_128x64.sv",
    "rtl/nsu_ingress.sv",
    "rtl/nsu_segment_reduce.sv",
    "rtl/nsu_merge.sv",
    "rtl/nsu_finalize.sv",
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
    "plusargs": ["+test=smoke"]
  },
  "spec": "doc/spec.rst",
  "model": "model/nsu_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
