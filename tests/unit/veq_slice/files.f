rtl/veq_pkg.sv
rtl/veq_slice_tree.sv
rtl/veq_slice_group.sv
rtl/veq_slice_pair.sv
rtl/veq_slice_position.sv
rtl/veq_slice_ring.sv
rtl/veq_slice_decide.sv
rtl/veq_slice_live_entry.sv
rtl/veq_slice_live.sv
rtl/veq_slice_inputs.sv
rtl/veq_slice_capture.sv
rtl/veq_capture_ram.sv
rtl/veq_slice.sv
macros/fakeram7_64x256/fakeram7_64x256.sv
tests/unit/veq_slice/veq_slice_tb.sv
