include = ["signoff/kf_pairing.limits.toml", "signoff/kf_pairing.common.toml"]
design = "designs/kf_pairing.json"

[files]
synth = "build/kf_pairing/1_synth.v"
def = "build/kf_pairing/6_final.def"
gds = "build/kf_pairing/6_final.gds"
