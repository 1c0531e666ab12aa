include = ["signoff/ankaa_kf.limits.toml", "signoff/ankaa_kf.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/ankaa_kf/1_synth.v"
def = "build/ankaa_kf/6_final.def"
gds = "build/ankaa_kf/6_final.gds"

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

# Hand-off views of the revision that are committed for review, against the
# ones that make handoff (final.handoff) writes from the layout
[[rebuilt]]
committed = "handoff/base/*.lef"
built = "build/handoff/base/*.lef"

[[rebuilt]]
committed = "handoff/base/ankaa_kf_*.lib"
built = "build/handoff/base/ankaa_kf_*.lib"

[[rebuilt]]
committed = "handoff/base/*.sdc"
built = "build/handoff/base/*.sdc"
