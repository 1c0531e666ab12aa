# kf_accum power grid: the partitions' grid with a second set of M5 and M6
# straps halfway between the first
# At 5.4 um the sign-off run found 7.64 mV (1.09%) of ground bounce at a
# clock buffer between two SRAM columns, against the 1.0% share of this
# level; halving the strap pitch halves the path to the nearest strap.

source flow/partition_grid.tcl
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.213
