include = ["signoff/veq_top.limits.toml", "signoff/veq_top.power.toml"]
design = "designs/veq_top_clip.json"
patience = 3

# The patched top's own synthesis, and its layout after the ECO
[files]
synth = "build/veq_top_clip/synth/veq_top.v"
def = "build/veq_top/flow/results/asap7/veq_top/clip/6_final.def"
gds = "build/veq_top/flow/results/asap7/veq_top/clip/6_final.gds"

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

# Hardened partitions
[[macro]]
name = "veq_slice"
lef = "build/veq_slice/views/veq_slice.lef"
gds = "build/veq_slice/views/veq_slice.gds"
lib = { slow = "build/veq_slice/views/veq_slice_slow.lib", typical = "build/veq_slice/views/veq_slice_typ.lib", fast = "build/veq_slice/views/veq_slice_fast.lib" }

[[macro]]
name = "veq_adapt"
lef = "build/veq_adapt/views/veq_adapt.lef"
gds = "build/veq_adapt/views/veq_adapt.gds"
lib = { slow = "build/veq_adapt/views/veq_adapt_slow.lib", typical = "build/veq_adapt/views/veq_adapt_typ.lib", fast = "build/veq_adapt/views/veq_adapt_fast.lib" }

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

# The ECO keeps the base top's pins, outline, placement and clock tree. The
# start is the base's final DEF, since the check's reader does not take the
# layout database of a newer schema.
[frozen]
start = "build/veq_top/flow/results/asap7/veq_top/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_top_registers.gen_clip*", "u_top_registers.clip_word_selected*", "u_top_registers.clip_picked*", "_31102_", "_31103_", "_31105_",
  "_31114_", "_31115_", "_31116_", "_31117_", "_31118_", "_31119_",
  "_31120_", "_31121_", "_31122_", "_31123_", "_31124_", "_31125_",
  "_31126_", "_31127_", "_31128_", "_31129_", "_31130_", "_31131_",
  "_31132_", "_31133_", "_31134_", "_31135_", "_31136_", "_31137_",
  "_31138_", "_31139_", "_31140_", "_31141_", "_31142_", "_31143_",
  "_31144_", "_31145_", "_31146_", "_31147_", "_31148_", "_31149_",
  "_31150_", "_31151_", "_31152_", "_31153_", "_31154_", "_31155_",
  "_31156_", "_31157_", "_31158_", "_31159_", "_31160_", "_31161_",
  "_31162_", "_31163_", "_31164_", "_31165_", "_31166_", "_31167_",
  "_31168_", "_31169_", "_31170_", "_31171_", "_31172_", "_31173_",
  "_31174_", "_31175_", "_31176_", "_31177_", "_31178_", "_31179_",
  "_31180_", "_31181_", "_31182_", "_31183_", "_31184_", "_31185_",
  "_31186_", "_31187_", "_31188_", "_31189_", "_31190_", "_31191_",
  "_31192_", "_32634_", "_32635_", "_47580_", "_47581_", "_47582_",
  "_47583_", "_47601_", "_47606_", "_47607_", "_47612_", "_47613_",
  "_47617_", "_47618_", "_47619_", "hold10128", "hold10142", "hold10143",
  "hold10216", "hold10371", "hold10395", "hold10403", "hold10404", "hold9945",
  "rebuffer1066", "rebuffer1067", "rebuffer1068", "rebuffer1069", "rebuffer1070", "rebuffer1172",
  "rebuffer3682", "rebuffer4143", "rebuffer4144", "rebuffer4145", "rebuffer4146", "rebuffer4147",
  "rebuffer4269", "rebuffer4270", "rebuffer4271", "rebuffer4272", "rebuffer4316", "rebuffer4317",
  "rebuffer4318", "rebuffer4319", "rebuffer4486", "rebuffer4487", "rebuffer4488", "rebuffer4489",
  "rebuffer4490", "rebuffer4491", "rebuffer4492", "rebuffer4493", "rebuffer4494", "remap5733",
  "remap5734",
]
reason = "u_top_registers.gen_clip*, clip_word_selected* and clip_picked* are the new clip flags, the registered CLIP decode and the registered CLIP word, which are new sinks of the clock tree; the other names are the 136 gates of the old cones of the changed registers, which the ECO swept once they drove nothing (the list that the ECO stage writes as eco_removed.txt)"

# Size of the change. The estimate, made before the layout run from its
# patch (1,092 cells copied in: 107 flops, 985 gates) and the repair's 231
# cells on the previous run's layout, with 5% to spare.
[[goal]]
figure = "cells_added"
max = 1390

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
