{
  "top": "pdec_core",
  "files": [
    "rtl/core/pdec_core_pkg.sv",
    "rtl/lib/pdec_sram_64x256.sv",
    "rtl/lib/pdec_rf_64x64.sv",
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
    "rtl/core/pdec_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pdec_tb",
    "files": [
      "rtl/pdec_pkg.sv",
      "rtl/lib/pdec_clamp_and.sv",
      "rtl/lib/pdec_clk_gate.sv",
      "rtl/lib/pdec_sram_128x64.sv",
      "rtl/lib/pdec_sram_256x32.sv",
      "rtl/lib/pdec_sync2.sv",
      "rtl/lib/pdec_sync2_noreset.sv",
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
      "rtl/pdec_reset_sync.sv",
      "tb/pdec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_core",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=harq",
      "+test=reset_dec",
      "+test=reset_ahb",
      "+test=config",
      "+test=stream",
      "+test=hold",
      "+test=sched_error,rate0_copied",
      "+test=lengths",
      "+test=power"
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
      "name": "fakeregfile_64x64",
      "model": "sim/models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdec_core.tcl",
    "sdc": [
      "constraints/pdec_core_func.sdc"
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
