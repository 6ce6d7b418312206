{
  "top": "mds",
  "files": [
    "rtl/mds_pkg.sv",
    "rtl/mds_sync.sv",
    "rtl/mds_clock_gate.sv",
    "rtl/mds_iso_clamp.sv",
    "rtl/mds_sram.sv",
    "rtl/mds_eq.sv",
    "rtl/mds_det_energy.sv",
    "rtl/mds_det_env.sv",
    "rtl/mds_det_drift.sv",
    "rtl/mds_hist.sv",
    "rtl/mds_region.sv",
    "rtl/mds_rbuf.sv",
    "rtl/mds_mbist.sv",
    "rtl/mds_sw_ctrl.sv",
    "rtl/mds_sw.sv",
    "rtl/mds_iso.sv",
    "rtl/mds_ahb.sv",
    "rtl/mds_regs.sv",
    "rtl/mds_pwr.sv",
    "rtl/mds_rbuf_rd.sv",
    "rtl/mds_merge.sv",
    "rtl/mds_aon.sv",
    "rtl/mds.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "sample_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "fabric_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "fabric_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "sample_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mds_tb",
    "files": ["tb/mds_model.sv", "tb/mds_stimulus.sv", "tb/mds_bench.sv", "tb/mds_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=mbist",
      "+test=resets",
      "+test=power",
      "+test=errors",
      "+test=overflow",
      "+test=long_wedges",
      "+test=race",
      "+test=numbering",
      "+test=stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mds_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mds_func.sdc"]},
  "goal": {"figure": "bench_min_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
