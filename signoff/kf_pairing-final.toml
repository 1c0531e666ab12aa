name = "kf_pairing-final"
include = ["signoff/kf_pairing.limits.toml", "signoff/kf_pairing.common.toml"]
design = "build/final/designs/kf_pairing.json"

[files]
synth = "build/final/kf_pairing/1_synth.v"
def = "build/final/kf_pairing/6_final.def"
gds = "build/final/kf_pairing/6_final.gds"

# The final revision keeps the base revision's outline and pins
[frozen]
start = "build/kf_pairing/6_final.def"
keep = ["outline", "pins", "pin_order", "ports"]
