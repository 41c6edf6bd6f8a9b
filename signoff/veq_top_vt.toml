include = ["signoff/veq_top.limits.toml", "signoff/veq_top.power.toml"]
design = "designs/veq_top_clip.json"
patience = 3

# The patched top's own synthesis, and the ECO'd top after the threshold-voltage swap
[files]
synth = "build/veq_top_clip/synth/veq_top.v"
def = "build/veq_top/flow/results/asap7/veq_top/vt/6_final.def"
gds = "build/veq_top/flow/results/asap7/veq_top/vt/6_final.gds"

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = ["dec_data", "dec_valid"]
modes = ["shift"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["tx_in_data", "tx_in_valid"]
modes = ["shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["tx_out_data", "tx_out_valid"]
modes = ["shift"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan chain ends
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/veq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veq_top_shift.sdc"]

# ADC black box
[[macro]]
name = "rx_adc"
lef = "macros/rx_adc/rx_adc.lef"
lib = { slow = "macros/rx_adc/rx_adc_ss.lib", typical = "macros/rx_adc/rx_adc_tt.lib", fast = "macros/rx_adc/rx_adc_ff.lib" }
model = ["macros/rx_adc/rx_adc_model.sv"]

# Hardened partitions, as recovered, each with its own recovery's sign-off
[[macro]]
name = "veq_slice"
report = "build/signoff/veq_slice_vt/report.json"
lef = "build/veq_slice/views_vt/veq_slice.lef"
gds = "build/veq_slice/views_vt/veq_slice.gds"
lib = { slow = "build/veq_slice/views_vt/veq_slice_slow.lib", typical = "build/veq_slice/views_vt/veq_slice_typ.lib", fast = "build/veq_slice/views_vt/veq_slice_fast.lib" }

[[macro]]
name = "veq_adapt"
report = "build/signoff/veq_adapt_vt/report.json"
lef = "build/veq_adapt/views_vt/veq_adapt.lef"
gds = "build/veq_adapt/views_vt/veq_adapt.gds"
lib = { slow = "build/veq_adapt/views_vt/veq_adapt_slow.lib", typical = "build/veq_adapt/views_vt/veq_adapt_typ.lib", fast = "build/veq_adapt/views_vt/veq_adapt_fast.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and until then scan_out is tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two stages on its own clock"

# Register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req"]
reason = "request from the hclk half into the rx synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_rx.ack", "u_register_rx.not_ready"]
gated_by = ["ahb_hresetn"]
reason = "acknowledge and readiness from the rx half into the hclk synchronizers, which the AHB reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_word", "u_ahb_slave.request_write", "u_ahb_slave.request_data"]
reason = "held by the hclk half while req is high, taken once the synchronized req is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_rx.response_data", "u_register_rx.response_error"]
reason = "stored before ack rises and held until req falls, taken once the synchronized ack is seen"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "the block decodes a 64 KiB window selected by ahb_hsel, so haddr[31:16] are not read; NONSEQ and SEQ are served alike, single beats as well as bursts, whatever the protection attributes"

# The swap keeps the start's layout: every cell where it was, every wire,
# the pins and the clock tree. Only masters change, to their twins of the
# same footprint.
[frozen]
start = "build/veq_top/flow/results/asap7/veq_top/clip/6_final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the recovery swaps cells to a higher threshold voltage by master, in place, so that nothing moves and no net is rerouted"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"

# Leakage and power, bounded by the estimate of the run record "Release 1.4
# scheduler order and ADC abstract" (section Estimate), by the rule of
# release 1.3: the 9,289 cells with at least 40 ps of setup slack at SS save
# 8.866 uW at TT of the start's 0.01775 mW (its own cells). Total power at TT
# on the workload, the partitions included, must not rise above the start's
# (the start top's own power run and its partitions' at TT).
[[goal]]
figure = "leakage_power_mw"
max = 0.00888

[[goal]]
figure = "power_mw"
max = 527.3787

# No worst slack, in any mode at any corner, falls more than 2 ps below the
# start's (its layout timed by sign-off, run record "Release 1.4 scheduler
# order and ADC abstract", section Start), and the port registers' clock
# skew rises by no more than 2 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.022254

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.151987

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.203211

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.295200

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.421328

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.491000

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.028338

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.014234

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.003009

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.028338

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.014234

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.003009

[[goal]]
figure = "port_skew_ns"
max = 0.029934
