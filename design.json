{
  "top": "mbe",
  "files": [
    "rtl/mbe_pkg.sv",
    "rtl/mbe_clock_gate.sv",
    "rtl/mbe_reset_sync.sv",
    "rtl/mbe_sync.sv",
    "rtl/mbe_sram_1024x64.sv",
    "rtl/mbe_sram_512x64.sv",
    "rtl/mbe_skid.sv",
    "rtl/mbe_stall_count.sv",
    "rtl/mbe_stall.sv",
    "rtl/mbe_regs.sv",
    "rtl/mbe_mbist_march.sv",
    "rtl/mbe_mbist.sv",
    "rtl/mbe_mbist_collar.sv",
    "rtl/mbe_setup.sv",
    "rtl/mbe_plane.sv",
    "rtl/mbe_geometry.sv",
    "rtl/mbe_pair.sv",
    "rtl/mbe_addrgen.sv",
    "rtl/mbe_bank_scheduler.sv",
    "rtl/mbe_history.sv",
    "rtl/mbe_sumstore.sv",
    "rtl/mbe_runsum.sv",
    "rtl/mbe_norm.sv",
    "rtl/mbe_pass.sv",
    "rtl/mbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ctl_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbe_tb",
    "files": [
      "tb/mbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/octants.hex",
      "tests/cases/rising.hex",
      "tests/cases/lengths.hex",
      "tests/cases/edges.hex",
      "tests/cases/stalls.hex",
      "tests/cases/registers.hex",
      "tests/cases/resets.hex",
      "tests/cases/fieldmarks.hex",
      "tests/cases/chroma.hex",
      "tests/cases/linestart.hex",
      "tests/cases/pan.hex",
      "tb/pending"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=octants",
      "+test=rising",
      "+test=lengths",
      "+test=edges",
      "+test=stalls",
      "+test=registers",
      "+test=resets",
      "+test=fieldmarks",
      "+test=chroma",
      "+test=linestart",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbe_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mbe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
