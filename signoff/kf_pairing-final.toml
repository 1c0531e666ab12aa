name = "kf_pairing-final"
include = ["signoff/kf_pairing.limits.toml", "signoff/kf_pairing.common.toml"]
design = "build/final/designs/kf_pairing.json"

[files]
synth = "build/final/kf_pairing/1_synth.v"
def = "build/final/kf_pairing/6_final.def"
gds = "build/final/kf_pairing/6_final.gds"

# The final revision's pairing is the base revision's layout bit for bit
# (the bend filter touches only the accumulator), so the sign-off command
# has no second layout to hold against [frozen]. make frozen_floorplan and
# the checksums in handoff/ show the two equal.
