# ECO edits on the routed kf_accum database

# Setup repair again on the routed partition, on parasitics extracted for
# every net exactly, with hold to the level's margin. The routing stage's own
# repair stops short where one long control net fans out to a peak store's
# slots (-7.9 ps in the base revision after the vote front's change, from
# u_sequencer.mark_first into u_inner_store.g_slot[*].entry[7]), since it
# prices cell area at the default rate. The partition has about 1,200 um2 of
# free row area, so area is priced at 10 % of area for 1 % of the period.
# The setup margin of 1 ps was the most by which the flow's scaled
# extraction read more slack than sign-off's on the partition's worst paths
# in R13. The R18 layouts show up to 4.7 ps, but a 5 ps margin moved the
# base revision's worst path by only 0.1 ps, since it is a ripple-carry
# adder that sizing cannot shorten (runs/R19-accumulator-margin.rst).
eco_routed_timing $rules 1 $hold_margin 10

# The scan enable tree is judged for slew on the routed wires with scan_en
# free, which the function constraints hold at 0, so the repair above leaves
# it alone. After the routing margin fell to 10 ps, one leaf net of 33 loads
# reached g_column[0].u_outer_bank.peak at 333 ps against the 320 ps limit
# (run R17). Its leaves are repaired here under the shift constraints.
read_sdc [string map {.func.sdc .shift.sdc} $sdc]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
eco_routed_limits $rules 10
read_sdc $sdc
set_propagated_clock [all_clocks]
