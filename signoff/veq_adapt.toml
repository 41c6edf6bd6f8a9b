include = "signoff/veq_adapt.limits.toml"
design = "designs/veq_adapt_sched.json"

[files]
synth = "build/veq_adapt/synth/veq_adapt.v"
def = "build/veq_adapt/flow/results/asap7/veq_adapt/base/6_final.def"
gds = "build/veq_adapt/flow/results/asap7/veq_adapt/base/6_final.gds"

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
