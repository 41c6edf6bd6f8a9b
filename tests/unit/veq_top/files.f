rtl/veq_pkg.sv
rtl/veq_sync.sv
rtl/veq_clock_gate.sv
rtl/veq_clock_mux.sv
rtl/veq_front_end.sv
rtl/veq_distribute.sv
rtl/veq_ring_close.sv
rtl/veq_gather.sv
rtl/veq_tx_feedthrough.sv
rtl/veq_capture_mux.sv
rtl/veq_update_fanout.sv
rtl/veq_top_registers.sv
rtl/veq_register_rx.sv
rtl/veq_ahb_slave.sv
rtl/veq_top.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tests/unit/veq_top/models/rx_adc.sv
tests/unit/veq_top/models/veq_slice.sv
tests/unit/veq_top/models/veq_adapt.sv
tests/unit/veq_top/veq_top_tb.sv
