rtl/veq_pkg.sv
rtl/veq_clock_gate.sv
rtl/veq_coef_bank.sv
rtl/veq_adapt_round.sv
rtl/veq_adapt_regs.sv
rtl/veq_adapt_clear.sv
rtl/veq_adapt_sched.sv
rtl/veq_adapt_reader.sv
rtl/veq_adapt_history.sv
rtl/veq_adapt_linear.sv
rtl/veq_adapt_pair.sv
rtl/veq_adapt_live.sv
rtl/veq_adapt_broadcast.sv
rtl/veq_adapt.sv
macros/fakeregfile_32x46/fakeregfile_32x46.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tests/unit/veq_adapt/veq_adapt_tb.sv
