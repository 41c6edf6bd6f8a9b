# Top level limits
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.rx_adc = 105.0

# Clocks
[[timing.clock]]
name = ["rx_clk", "tx_clk", "fec_clk"]
modes = ["func"]
period_ns = 0.6775
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Decisions to the FEC decoder, timed at the forwarded clock's pin
[[timing.port]]
name = ["dec_data", "dec_valid"]
modes = ["func"]
output_ns = [0.0, 0.270]
against = "pin"

# Transmit feedthrough
[[timing.port]]
name = ["tx_in_data", "tx_in_valid"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["tx_out_data", "tx_out_valid"]
modes = ["func"]
output_ns = [0.0, 0.300]

# AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Throughput and latency from the testbench's FIGURE lines
[[goal]]
figure = "bench_decisions_per_cycle"
min = 72

[[goal]]
figure = "bench_lms_cycles_per_position"
max = 2.0

[[goal]]
figure = "bench_adc_to_decision_cycles"
max = 16

[[goal]]
figure = "bench_tx_feedthrough_cycles"
min = 3
max = 3

# Outline fixed at RTL freeze: 498.776 x 293.760 um from the measured partition areas at 62% utilization
[[goal]]
figure = "die_area_um2"
min = 146520
max = 146521
