{
  "top": "veq_top",
  "files": [
    "build/veq_top_clip/src/rtl/veq_pkg.sv",
    "build/veq_top_clip/src/rtl/veq_slice_tree.sv",
    "build/veq_top_clip/src/rtl/veq_slice_group.sv",
    "build/veq_top_clip/src/rtl/veq_slice_pair.sv",
    "build/veq_top_clip/src/rtl/veq_slice_position.sv",
    "build/veq_top_clip/src/rtl/veq_slice_ring.sv",
    "build/veq_top_clip/src/rtl/veq_slice_decide.sv",
    "build/veq_top_clip/src/rtl/veq_slice_live_entry.sv",
    "build/veq_top_clip/src/rtl/veq_slice_live.sv",
    "build/veq_top_clip/src/rtl/veq_slice_inputs.sv",
    "build/veq_top_clip/src/rtl/veq_slice_capture.sv",
    "build/veq_top_clip/src/rtl/veq_capture_ram.sv",
    "build/veq_top_clip/src/rtl/veq_clock_gate.sv",
    "build/veq_top_clip/src/rtl/veq_slice.sv",
    "build/veq_top_clip/src/rtl/veq_coef_bank.sv",
    "build/veq_top_clip/src/rtl/veq_adapt_round.sv",
    "build/veq_top_clip/src/rtl/veq_adapt_clear.sv",
    "build/veq_top_clip/src/rtl/veq_adapt_history.sv",
    "build/veq_top_clip/src/rtl/veq_adapt_linear.sv",
    "build/veq_top_clip/src/rtl/veq_adapt_pair.sv",
    "build/veq_top_clip/src/rtl/veq_adapt_reader.sv",
    "build/veq_top_clip/src/rtl/veq_adapt_regs.sv",
    "build/veq_top_clip/src/rtl/veq_adapt_sched.sv",
    "build/veq_top_clip/src/rtl/veq_adapt_live.sv",
    "build/veq_top_clip/src/rtl/veq_adapt_broadcast.sv",
    "build/veq_top_clip/src/rtl/veq_adapt.sv",
    "build/veq_top_clip/src/rtl/veq_sync.sv",
    "build/veq_top_clip/src/rtl/veq_clock_mux.sv",
    "build/veq_top_clip/src/rtl/veq_front_end.sv",
    "build/veq_top_clip/src/rtl/veq_distribute.sv",
    "build/veq_top_clip/src/rtl/veq_ring_close.sv",
    "build/veq_top_clip/src/rtl/veq_gather.sv",
    "build/veq_top_clip/src/rtl/veq_tx_feedthrough.sv",
    "build/veq_top_clip/src/rtl/veq_capture_mux.sv",
    "build/veq_top_clip/src/rtl/veq_update_fanout.sv",
    "build/veq_top_clip/src/rtl/veq_top_registers.sv",
    "build/veq_top_clip/src/rtl/veq_register_rx.sv",
    "build/veq_top_clip/src/rtl/veq_ahb_slave.sv",
    "macros/rx_adc/rtl/rx_adc.sv",
    "build/veq_top_clip/src/rtl/veq_top.sv"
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
      "build/veq_top_clip/src/tb/veq_tb_pkg.sv",
      "build/veq_top_clip/src/tb/veq_ahb_master.sv",
      "build/veq_top_clip/src/tb/veq_tb.sv"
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
      "+test=lms_order",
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
  "model": "build/veq_top_clip/src/model/veq_model.py",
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
