{
  "top": "veq_top",
  "files": [
    "rtl/veq_pkg.sv",
    "rtl/veq_slice_tree.sv",
    "rtl/veq_slice_group.sv",
    "rtl/veq_slice_pair.sv",
    "rtl/veq_slice_position.sv",
    "rtl/veq_slice_ring.sv",
    "rtl/veq_slice_decide.sv",
    "rtl/veq_slice_live_entry.sv",
    "rtl/veq_slice_live.sv",
    "rtl/veq_slice_inputs.sv",
    "rtl/veq_slice_capture.sv",
    "rtl/veq_capture_ram.sv",
    "rtl/veq_clock_gate.sv",
    "rtl/veq_slice.sv",
    "rtl/veq_coef_bank.sv",
    "rtl/veq_adapt_round.sv",
    "rtl/veq_adapt_clear.sv",
    "rtl/veq_adapt_history.sv",
    "rtl/veq_adapt_linear.sv",
    "rtl/veq_adapt_pair.sv",
    "rtl/veq_adapt_reader.sv",
    "rtl/veq_adapt_regs.sv",
    "rtl/veq_adapt_sched.sv",
    "rtl/veq_adapt_live.sv",
    "rtl/veq_adapt_broadcast.sv",
    "rtl/veq_adapt.sv",
    "rtl/veq_sync.sv",
    "rtl/veq_clock_mux.sv",
    "rtl/veq_front_end.sv",
    "rtl/veq_distribute.sv",
    "rtl/veq_ring_close.sv",
    "rtl/veq_gather.sv",
    "rtl/veq_tx_feedthrough.sv",
    "rtl/veq_capture_mux.sv",
    "rtl/veq_update_fanout.sv",
    "rtl/veq_top_registers.sv",
    "rtl/veq_register_rx.sv",
    "rtl/veq_ahb_slave.sv",
    "macros/rx_adc/rtl/rx_adc.sv",
    "rtl/veq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 0.6775,
      "target_ns": 0.6775
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "veq_tb",
    "files": [
      "tb/veq_tb_pkg.sv",
      "tb/veq_ahb_master.sv",
      "tb/veq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors",
      "tests/cases/vectors_impulse"
    ],
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=ahb",
      "+test=lms",
      "+test=resets",
      "+test=tx",
      "+test=control",
      "+test=lms_directed",
      "+test=workload +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=capture",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/veq_model.py",
  "macros": [
    "rx_adc",
    "veq_slice",
    "veq_adapt",
    "fakeram7_64x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/veq_top/config.mk",
    "sdc": [
      "constraints/veq_top_func.sdc",
      "constraints/veq_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
