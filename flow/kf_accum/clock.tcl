# kf_accum clock tree settings

# Clock wires are estimated on M5, where the tree is routed, rather than at
# the platform's default, which is about 2.7 times the resistance.
set_wire_rc -clock -layer M5

# The SRAMs stay on the register tree. Hung by hand on the nearest ungated
# leaf after the tree was built, their clock came 190 ps after the vote
# flops, and setup failed by 606 ps (runs/R07-clock-tree.rst).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The SRAMs are clocked 40 ps ahead of the registers. Their write pins need
# 50 ps of hold, more than a register's clock-to-output of about 37 ps at
# the fast corner, so with a balanced tree every write-data bit took two or
# three hold buffers, which also sat on the read-merge-write path. The lead
# takes 40 ps from the short register-to-SRAM paths and gives it to the
# SRAM read paths (runs/R18-sram-clock-lead.rst).
set sram_clock_lead 40

# The scan chains are stitched again along the tree's leaves. Stitched by
# location alone, 1,129 of their 4,767 links took 1,536 hold buffers in the
# base revision, every one between two leaves (runs/R19-accumulator-margin.rst).
set scan_order_by_leaf 1

# The tree keeps its skew within this bound rather than spending it on
# timing, since the port registers must stand within 30 ps of the mean.
set clock_max_skew 20
# Hold is repaired at the fast corner to this margin, for the few
# picoseconds that flat timing reads worse than the level alone.
set hold_margin 8
# Setup is repaired to this margin while routing. It was 30 ps while flat
# timing read a path inside u_accum2 27 ps worse than the partition alone
# (runs/R09-own-checks.rst); since the RTL change of R12 the four part_id
# contexts time alike, and the flow's extraction reads within 1 ps of
# sign-off's (R13), so the extra repair only cost area.
set setup_margin 10
