# ECO edits on the routed kf_accum database

# Setup repair again on the routed partition, on parasitics extracted for
# every net exactly, with hold to the level's margin. The routing stage's own
# repair stops short where one long control net fans out to a peak store's
# slots (-7.9 ps in the base revision after the vote front's change, from
# u_sequencer.mark_first into u_inner_store.g_slot[*].entry[7]), since it
# prices cell area at the default rate. The partition has about 1,200 um2 of
# free row area, so area is priced at 10 % of area for 1 % of the period.
# The setup margin of 1 ps is the most by which the flow's scaled extraction
# read more slack than sign-off's on the partition's worst paths
# (runs/R13-extraction.rst).
eco_routed_timing $rules 1 $hold_margin 10
