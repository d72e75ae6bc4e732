{
  "top": "pdec",
  "files": [
    "rtl/pdec_pkg.sv",
    "rtl/core/pdec_core_pkg.sv",
    "rtl/lib/pdec_clamp_and.sv",
    "rtl/lib/pdec_clk_gate.sv",
    "rtl/lib/pdec_rf_64x64.sv",
    "rtl/lib/pdec_sram_128x64.sv",
    "rtl/lib/pdec_sram_256x32.sv",
    "rtl/lib/pdec_sram_64x256.sv",
    "rtl/lib/pdec_sync2.sv",
    "rtl/lib/pdec_sync2_noreset.sv",
    "rtl/core/pdec_copy_store.sv",
    "rtl/core/pdec_core.sv",
    "rtl/core/pdec_fg_array.sv",
    "rtl/core/pdec_issue.sv",
    "rtl/core/pdec_llr_mem.sv",
    "rtl/core/pdec_llr_regs.sv",
    "rtl/core/pdec_node_flip.sv",
    "rtl/core/pdec_node_min.sv",
    "rtl/core/pdec_node_pcr.sv",
    "rtl/core/pdec_node_rep.sv",
    "rtl/core/pdec_node_rep2.sv",
    "rtl/core/pdec_node_repeat.sv",
    "rtl/core/pdec_node_rpc.sv",
    "rtl/core/pdec_node_spc.sv",
    "rtl/core/pdec_node_spc2.sv",
    "rtl/core/pdec_node_sum.sv",
    "rtl/core/pdec_node_unit.sv",
    "rtl/core/pdec_polar_xform.sv",
    "rtl/core/pdec_psum.sv",
    "rtl/core/pdec_seq.sv",
    "rtl/pdec.sv",
    "rtl/pdec_ahb.sv",
    "rtl/pdec_cfg_mem.sv",
    "rtl/pdec_chan_mem.sv",
    "rtl/pdec_clamp_bank.sv",
    "rtl/pdec_ctrl.sv",
    "rtl/pdec_gather.sv",
    "rtl/pdec_loader.sv",
    "rtl/pdec_out.sv",
    "rtl/pdec_power_seq.sv",
    "rtl/pdec_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dec",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_dec_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdec_tb",
    "files": [
      "tb/pdec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=harq",
      "+test=hold,queue_hold",
      "+test=reset_dec,queue_reset_power,dec_reset_read,dec_reset_stream",
      "+test=reset_ahb,hreset_command",
      "+test=config",
      "+test=stream,load_queue",
      "+test=sched_error,rate0_copied",
      "+test=lengths",
      "+test=power,wake_reset",
      "+test=models",
      "+test=random"
    ],
    "data": [
      "tests/cases/harq_1024",
      "tests/cases/harq_512",
      "tests/cases/plain_64_k40",
      "tests/cases/plain_128_k64",
      "tests/cases/plain_256_k160",
      "tests/cases/plain_512_k256",
      "tests/cases/plain_1024_k200",
      "tests/cases/plain_1024_k700",
      "tests/cases/plain_2048_k1500",
      "tests/cases/random_2048",
      "tests/cases/random_harq_1024",
      "tests/cases/random_sizes",
      "tests/cases/rate_half_2048",
      "tests/cases/tb_corners",
      "tests/cases/tb_new_pass_256",
      "tests/cases/tb_nodes",
      "tests/cases/tb_rate0_copied",
      "tests/cases/tb_sched_error"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/polar.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "sim/models/fakeram7_64x256.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "sim/models/fakeram7_256x32.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "sim/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "sim/models/fakeregfile_64x64.sv"
    },
    {
      "name": "pdec_core"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdec.tcl",
    "sdc": [
      "constraints/pdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Enabling Fast Polar SC Decoding with IR-HARQ"
    ]
  }
}
