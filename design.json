{
  "top": "ppc_rx",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sample_in.sv",
    "rtl/symbol_out.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/pll.sv",
    "rtl/slicer.sv",
    "rtl/dfe.sv",
    "rtl/mac_lane.sv",
    "rtl/bank_pair.sv",
    "rtl/sum_tree.sv",
    "rtl/re_estimator.sv",
    "rtl/probe_correlator.sv",
    "rtl/block_sequencer.sv",
    "rtl/ppc_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "reg_clk",
      "period_ns": 31.25,
      "target_ns": 31.25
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
    "top": "ppc_rx_tb",
    "files": [
      "tb/ppc_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=regs +seed=1",
      "+test=framing +seed=1",
      "+test=backpressure +seed=1",
      "+test=acquire_end +seed=1",
      "+test=mask +seed=1",
      "+test=core_reset +seed=1",
      "+test=reg_reset +seed=1",
      "+test=both_resets +seed=1",
      "+test=reset_min +seed=1",
      "+test=saturate +seed=1",
      "+test=reacquire +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ppc_rx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ppc_rx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
