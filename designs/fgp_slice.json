{
  "top": "fgp_slice",
  "files": [
    "rtl/fgp_pkg.sv",
    "rtl/fgp_cg.sv",
    "rtl/fgp_grain_apply.sv",
    "rtl/fgp_grain_fetch.sv",
    "rtl/fgp_grain_plan.sv",
    "rtl/fgp_grain_source.sv",
    "rtl/fgp_slice.sv",
    "rtl/fgp_slice_io.sv",
    "rtl/fgp_sram_256x128.sv",
    "rtl/fgp_superres.sv",
    "rtl/fgp_sync.sv",
    "rtl/fgp_tplmem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "fgp_slice_tb",
    "files": [
      "tb/fgp_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+case=slice_overlap",
      "+case=slice_last_band",
      "+case=slice_two_frames",
      "+case=slice_no_chroma",
      "+case=slice_overlap +stall=30 +seed=1",
      "+case=slice_two_frames +stall=40 +seed=2",
      "+case=slice_last_band +reset",
      "+case=slice_no_chroma +reset +stall=20 +seed=3",
      "+case=slice_sweep",
      "+case=slice_sweep +stall=30 +seed=4",
      "+case=slice_no_band"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/film_grain.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fgp_slice.cfg",
    "sdc": [
      "constraints/fgp_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grain_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}