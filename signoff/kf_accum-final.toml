name = "kf_accum-final"
include = ["signoff/kf_accum.limits.toml", "signoff/kf_accum.common.toml"]
design = "build/final/designs/kf_accum.json"

[files]
synth = "build/final/kf_accum/1_synth.v"
def = "build/final/kf_accum/6_final.def"
gds = "build/final/kf_accum/6_final.gds"

# Inputs that the final revision does not read
[[allow]]
what = "unread_input"
names = [
  "bc_inner_data[16]", "bc_inner_data[17]", "bc_inner_data[18]", "bc_inner_data[19]", "bc_inner_data[20]",
  "bc_inner_data[21]", "bc_inner_data[22]", "bc_inner_data[23]", "bc_inner_data[24]", "bc_inner_data[25]",
  "bc_outer_data[16]", "bc_outer_data[17]", "bc_outer_data[18]", "bc_outer_data[19]", "bc_outer_data[20]",
  "bc_outer_data[21]", "bc_outer_data[22]", "bc_outer_data[23]", "bc_outer_data[24]", "bc_outer_data[25]",
  "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]",
  "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
  "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
  "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "Bits 25:16 of a broadcast stub are z, which this block does not use. The accumulator's configuration registers are at most 12 bits wide, so cfg_wdata[31:12] is not stored (Ankaa-KF interface, sections 'Stub format' and 'Configuration bus')."

# The final revision keeps the base revision's outline and pins
[frozen]
start = "build/kf_accum/6_final.def"
keep = ["outline", "pins", "pin_order", "ports"]
