# One mode's constraints written out for the routed level, with the port
# budgets' reference pins resolved on its own clock tree

set input $::env(RESULTS_DIR)/6_final.odb
source flow/common.tcl
set mode $::env(HANDOFF_MODE)

set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

write_sdc -digits 4 $::env(HANDOFF_SDC)
