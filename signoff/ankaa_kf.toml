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

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_clk", "scan_lockup_pclk"]
reason = "The scan stitch puts a lockup latch where chain 15 passes from the clk flops to the pclk flops and another where it passes back, so that shift holds across the two clocks. Their outputs feed only scan inputs, so they carry no function."
