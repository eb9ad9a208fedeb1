{
  "top": "cabac_top",
  "files": [
    "rtl/cabac_pkg.sv",
    "rtl/cabac_arith.sv",
    "rtl/cabac_cfg.sv",
    "rtl/cabac_clock_gate.sv",
    "rtl/cabac_coef_out.sv",
    "rtl/cabac_ctx_init.sv",
    "rtl/cabac_ctx_ram.sv",
    "rtl/cabac_ctx_select.sv",
    "rtl/cabac_ctx_store.sv",
    "rtl/cabac_engine.sv",
    "rtl/cabac_front.sv",
    "rtl/cabac_init_ram.sv",
    "rtl/cabac_level_asm.sv",
    "rtl/cabac_level_buf.sv",
    "rtl/cabac_level_ram.sv",
    "rtl/cabac_link.sv",
    "rtl/cabac_resid_seq.sv",
    "rtl/cabac_snap_ram.sv",
    "rtl/cabac_snapshot.sv",
    "rtl/cabac_sync.sv",
    "rtl/cabac_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "clk_recon",
      "period_ns": 1.4286,
      "target_ns": 1.4286
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_recon_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cabac_tb",
    "files": [
      "tb/cabac_tb_pkg.sv",
      "tb/cabac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 9,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=20",
      "+test=late_bits +rotations=3 +recon_period_ns=1.1765",
      "+test=blocks +rotations=3",
      "+test=config +file=config.txt,snapshot.txt +rotations=3",
      "+test=errors +file=errors.txt,levels.txt +rotations=3 +slice_end_words=1",
      "+test=reset_core +rotations=3 +recon_periods=1.4286,1.1765,2.35",
      "+test=reset_recon +rotations=3 +recon_periods=1.4286,2.35,1.1765",
      "+test=stalls +seed=2 +file=blocks.txt +rotate=1 +bits_gap_max=150",
      "+test=stalls +seed=3 +file=config.txt,snapshot.txt +rotate=2",
      "+test=blocks +file=workload.txt +rotations=3",
      "+test=stalls +seed=4 +file=errors.txt,levels.txt +rotations=3 +slice_end_words=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cabac",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "engine_mbin_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
