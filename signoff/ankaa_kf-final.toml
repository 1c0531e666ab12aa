name = "ankaa_kf-final"
include = ["signoff/ankaa_kf.limits.toml", "signoff/ankaa_kf.common.toml"]
design = "build/final/designs/ankaa_kf.json"
patience = 3

[files]
synth = "build/final/ankaa_kf/1_synth.v"
def = "build/final/ankaa_kf/6_final.def"
gds = "build/final/ankaa_kf/6_final.gds"

[[macro]]
name = "kf_accum"
lef = "build/final/kf_accum/views/kf_accum.lef"
gds = "build/final/kf_accum/6_final.gds"
lib = { slow = "build/final/kf_accum/views/kf_accum_SS.lib", typical = "build/final/kf_accum/views/kf_accum_TT.lib", fast = "build/final/kf_accum/views/kf_accum_FF.lib" }

[[macro]]
name = "kf_pairing"
lef = "build/final/kf_pairing/views/kf_pairing.lef"
gds = "build/final/kf_pairing/6_final.gds"
lib = { slow = "build/final/kf_pairing/views/kf_pairing_SS.lib", typical = "build/final/kf_pairing/views/kf_pairing_TT.lib", fast = "build/final/kf_pairing/views/kf_pairing_FF.lib" }

# The final revision keeps the base revision's outline and pins
[frozen]
start = "build/ankaa_kf/6_final.def"
keep = ["outline", "pins", "pin_order", "ports"]

# Hand-off views of the revision that are committed for review, against the
# ones that make handoff (final.handoff) writes from the layout
[[rebuilt]]
committed = "handoff/final/*.lef"
built = "build/handoff/final/*.lef"

[[rebuilt]]
committed = "handoff/final/ankaa_kf_*.lib"
built = "build/handoff/final/ankaa_kf_*.lib"

[[rebuilt]]
committed = "handoff/final/*.sdc"
built = "build/handoff/final/*.sdc"
