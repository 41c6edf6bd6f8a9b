include = "signoff/veq_slice.limits.toml"
design = "designs/veq_slice.json"

# Release 1.2's synthesis, and its layout after the threshold-voltage swap
[files]
synth = "build/veq_slice/synth/veq_slice.v"
def = "build/veq_slice/flow/results/asap7/veq_slice/vt/6_final.def"
gds = "build/veq_slice/flow/results/asap7/veq_slice/vt/6_final.gds"

# Port budgets, derived from the top's in the timing guide
[[timing.port]]
name = ["rst_n", "smp_*", "ring_*", "dec_*", "cap_*", "upd_*"]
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
sdc = ["constraints/veq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veq_slice_shift.sdc"]

# Capture RAM
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and until then scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["smp_prev[0]", "smp_prev[1]", "smp_prev[2]", "smp_prev[3]"]
reason = "the oldest of the previous slice's samples enters only the pair tables, which read its symbol (bits 5:4), so its four low bits are not read"

# The swap keeps release 1.2's layout: every cell where it was, every wire,
# the pins and the clock tree. Only masters change, to their twins of the
# same footprint.
[frozen]
start = "build/veq_slice/flow/results/asap7/veq_slice/base/6_final.def"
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

# Leakage and power, bounded before the first swap run by the estimate of
# the run record "Release 1.3 leakage recovery" (section Estimate): the
# 15,004 cells with at least 40 ps of setup slack at SS save 12.093 uW at TT
# of the level's 0.15644 mW. The capture RAMs' own 0.129 mW is untouched by
# any swap, so the level cannot reach half its leakage at TT. Total power at
# TT on the workload must not rise above release 1.2's.
[[goal]]
figure = "leakage_power_mw"
max = 0.14435

[[goal]]
figure = "power_mw"
max = 75.9476

# No worst slack, in any mode at any corner, falls more than 2 ps below
# release 1.2's (its layout timed by sign-off, run record "Release 1.3
# leakage recovery", section Start), and the port registers' clock skew
# rises by no more than 2 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005430

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.052862

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.075220

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 2.495313

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 2.574259

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 2.617184

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.003682

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.006646

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007768

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.003682

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.006646

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.007768

[[goal]]
figure = "port_skew_ns"
max = 0.013717
