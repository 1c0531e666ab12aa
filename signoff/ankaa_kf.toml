include = "signoff/ankaa_kf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ankaa_kf/1_synth.v"
def = "build/ankaa_kf/6_final.def"
gds = "build/ankaa_kf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ankaa_kf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ankaa_kf.shift.sdc"]

[[macro]]
name = "kf_accum"
lef = "build/kf_accum/views/kf_accum.lef"
gds = "build/kf_accum/6_final.gds"
lib = { slow = "build/kf_accum/views/kf_accum_SS.lib", typical = "build/kf_accum/views/kf_accum_TT.lib", fast = "build/kf_accum/views/kf_accum_FF.lib" }

[[macro]]
name = "kf_pairing"
lef = "build/kf_pairing/views/kf_pairing.lef"
gds = "build/kf_pairing/6_final.gds"
lib = { slow = "build/kf_pairing/views/kf_pairing_SS.lib", typical = "build/kf_pairing/views/kf_pairing_TT.lib", fast = "build/kf_pairing/views/kf_pairing_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# Coverage points that cannot be reached
[[coverage.exclude]]
module = "kf_accum_config"
text = ["end else if (write) begin"]
reason = "The registers are clocked through a gate whose enable is the write or the reset, so every edge that reaches them has one of the two high. The implicit else needs scan_en high, and scan_en is held at 0 in functional mode."

[[coverage.exclude]]
module = "kf_peak_store"
text = ["dropped_sum[9] ? 9'd511"]
reason = "With COLUMNS = 8 a store sees at most 8 x 64 = 512 peaks in an event and keeps at least its cap of 8, so at most 504 are dropped. The saturation at 511 only acts with 9 or 10 columns."

[[coverage.exclude]]
module = "kf_regfile"
text = ["end else if (local_write) begin"]
reason = "The pairing parameters are clocked through a gate whose enable is a parameter write or the reset, so every edge that reaches them has one of the two high. The implicit else needs scan_en high, and scan_en is held at 0 in functional mode."
