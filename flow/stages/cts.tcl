# Clock tree: a built tree on every register and SRAM clock pin, port
# budgets against the tree's mean arrival, then setup and hold repair at the
# slow and fast corners

set input $::env(RESULTS_DIR)/3_place.odb
source flow/common.tcl
read_sdc $sdc
source flow/$design/clock.tcl

release_guides
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# SRAM clock pins ahead of the registers, where the level asks for it
set lead_pins {}
if {[info exists sram_clock_lead]} {
  set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
  set lead_pins [get_pins -of_objects $srams -filter "is_clock == 1"]
  set_clock_latency -$sram_clock_lead $lead_pins
  puts "SRAM clock pins $sram_clock_lead ps ahead: [llength $lead_pins]"
}
build_clock_tree [lindex $clock_buffers end] $clock_buffers $clock_max_skew [llength $lead_pins]

# Scan chains along the tree's leaves, where the level asks for it
if {[info exists scan_order_by_leaf]} {
  source flow/scan_leaf_order.tcl
}

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
repair_limits 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_scan_paths $sdc $hold_margin
adopt_guided_cells
detailed_placement
check_placement

estimate_parasitics -placement
set stage 5_cts
set timed 1
source flow/report.tcl
report_clock_skew >> $reports/5_cts.rpt

write_db $results/5_cts.odb
write_def $results/5_cts.def
