# kf_pairing clock tree settings

# Clock wires are estimated on M5, where the tree is routed, rather than at
# the platform's default, which is about 2.7 times the resistance.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The tree keeps its skew within this bound rather than spending it on
# timing, since the port registers must stand within 30 ps of the mean.
set clock_max_skew 20
# Hold is repaired at the fast corner to this margin, for the few
# picoseconds that flat timing reads worse than the level alone.
set hold_margin 8
# Setup is repaired to this margin while routing, as in the accumulator.
set setup_margin 10
