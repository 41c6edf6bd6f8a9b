# Adaptation partition limits
kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_32x46 = 1.0

# Clocks
[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 0.6775
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]
