{
  "top": "goldeye_fgp",
  "files": [
    "rtl/fgp_pkg.sv",
    "rtl/fgp_bcast.sv",
    "rtl/fgp_cg.sv",
    "rtl/fgp_clkrst.sv",
    "rtl/fgp_dist.sv",
    "rtl/fgp_dist_fanout.sv",
    "rtl/fgp_dist_lane.sv",
    "rtl/fgp_dist_route.sv",
    "rtl/fgp_dist_skid.sv",
    "rtl/fgp_gauss.sv",
    "rtl/fgp_grain_apply.sv",
    "rtl/fgp_grain_fetch.sv",
    "rtl/fgp_grain_plan.sv",
    "rtl/fgp_grain_source.sv",
    "rtl/fgp_merge.sv",
    "rtl/fgp_merge_pack.sv",
    "rtl/fgp_merge_stream.sv",
    "rtl/fgp_merge_wm.sv",
    "rtl/fgp_params.sv",
    "rtl/fgp_params_div.sv",
    "rtl/fgp_regs.sv",
    "rtl/fgp_slice.sv",
    "rtl/fgp_slice_io.sv",
    "rtl/fgp_sram_256x128.sv",
    "rtl/fgp_sram_256x64.sv",
    "rtl/fgp_superres.sv",
    "rtl/fgp_sync.sv",
    "rtl/fgp_tplgen.sv",
    "rtl/fgp_tplgen_block.sv",
    "rtl/fgp_tplgen_mult.sv",
    "rtl/fgp_tplgen_noise.sv",
    "rtl/fgp_tplgen_slope.sv",
    "rtl/fgp_tplgen_stream.sv",
    "rtl/fgp_tplmem.sv",
    "rtl/fgp_wmsync.sv",
    "rtl/goldeye_fgp.sv"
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
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "goldeye_fgp_tb",
    "files": [
      "tb/goldeye_fgp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=cases +case=eight_slots",
      "+test=workload +case=workload",
      "+test=paced +case=workload",
      "+test=cases +case=back_to_back +directed=two_counts,shown_twice,held_showing,released_load",
      "+test=cases +case=two_cores_rows +directed=head_of_line,slot_reuse",
      "+test=serial +case=grain_lag0_clip +directed=cdef_serial,late_begun",
      "+test=stalls +case=grain_lag3_overlap +seed=1",
      "+test=edge +case=csfl_odd +directed=lead,far_base",
      "+test=late +case=grain_lag3_overlap",
      "+test=core_reset +case=back_to_back +directed=abort_drain",
      "+test=ctrl_reset +case=two_cores_rows +directed=wm_order",
      "+test=axi +case=grain_border +directed=release_gate,size_rewrite,release_final"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/film_grain.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fgp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/goldeye_fgp.cfg",
    "sdc": [
      "constraints/goldeye_fgp.func.sdc"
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