# ECO on the routed database: the level's own scripted edits
# (flow/LEVEL/eco.tcl), each with its reason, routed incrementally. A level
# without edits passes its routed database on unchanged.

set input $::env(RESULTS_DIR)/6_route.odb
source flow/common.tcl
source flow/$design/clock.tcl
set rules $::env(EXTRACTION_RULES)

# Constraints on the extracted wires, for the mean clock arrival of the port
# budgets. The timer takes the extraction from a SPEF file, so it is written
# and read back first. Without it the budgets counted from a register about
# 13 ps later than the mean at FF, and the top's readout inputs, repaired to
# 8 ps of hold here, kept 3.8 ps in sign-off (R20).
extract_parasitics -ext_model_file $rules
write_spef $results/6_route.spef
read_spef $results/6_route.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The routing layers and the share held back for the detailed router, as in
# the routing stage, for the incremental routes of the edits
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# A level's file that holds only comments has no edits.
set edits flow/$design/eco.tcl
set commands {}
if {[file exists $edits]} {
  set file [open $edits]
  set commands [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(#.*)?$}]
  close $file
}
if {[llength $commands]} {
  puts "eco edits: $edits"
  source $edits
} else {
  puts "eco edits: none"
}

write_db $results/6_eco.odb
