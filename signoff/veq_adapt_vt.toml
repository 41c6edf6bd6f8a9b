include = "signoff/veq_adapt.limits.toml"
design = "designs/veq_adapt_sched.json"

# The synthesis from the patched sources, and the layout after the
# threshold-voltage swap
[files]
synth = "build/veq_adapt/synth/veq_adapt.v"
def = "build/veq_adapt/flow/results/asap7/veq_adapt/vt/6_final.def"
gds = "build/veq_adapt/flow/results/asap7/veq_adapt/vt/6_final.gds"

# Port budgets, derived from the top's in the timing guide
[[timing.port]]
name = ["rst_n", "cfg_*", "cap_*", "upd_*"]
input_ns = [0.025, 0.5]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/veq_adapt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veq_adapt_shift.sdc"]

# Master banks
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and until then scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "masters, thresholds and levels are at most 24 bits wide, so bits 31:24 of a register write carry nothing here; the top sends the whole AHB word"

# The swap keeps the start's layout: every cell where it was, every wire,
# the pins and the clock tree. Only masters change, to their twins of the
# same footprint.
[frozen]
start = "build/veq_adapt/flow/results/asap7/veq_adapt/base/6_final.def"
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
# release 1.3: the 3,404 cells with at least 40 ps of setup slack at SS save
# 2.873 uW at TT of the start's 1.03681 mW. The eight register files' own
# 1.031 mW is untouched by any swap, so the level cannot reach half its
# leakage. Total power at TT on the workload must not rise above the
# start's.
[[goal]]
figure = "leakage_power_mw"
max = 1.03394

[[goal]]
figure = "power_mw"
max = 79.5988

# No worst slack, in any mode at any corner, falls more than 2 ps below the
# start's (its layout timed by sign-off, run record "Release 1.4 scheduler
# order and ADC abstract", section Start), and the port registers' clock
# skew rises by no more than 2 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015807

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.060344

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.082067

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 2.533516

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 2.609616

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 2.652625

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.015391

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.013146

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009152

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.015391

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.013146

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.009152

[[goal]]
figure = "port_skew_ns"
max = 0.009653
