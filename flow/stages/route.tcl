# Routing: global route with repair on its parasitics, detailed route and
# repair on extracted parasitics

set input $::env(RESULTS_DIR)/5_cts.odb
source flow/common.tcl
source flow/$design/clock.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set rules $::env(EXTRACTION_RULES)

# A quarter of every layer is held back for the detailed router.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose

# Repair on global-route parasitics, then the route again for what moved
estimate_parasitics -global_routing
repair_limits 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_scan_paths $sdc $hold_margin
adopt_guided_cells
detailed_placement
check_placement
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose

detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# The constraints are read again on the routed wires, since the port budgets
# count from the mean clock arrival that the SDC computes when it is read.
# Read on the estimates of placement, the top's input budgets came out about
# 13 ps optimistic against sign-off (runs/R13-extraction.rst). The timer
# takes the extraction from a SPEF file, so it is written and read back
# first; without that the budgets were read on the global-route estimates.
extract_parasitics -ext_model_file $rules
write_spef $results/6_detailed_route.spef
read_spef $results/6_detailed_route.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
finish_routing $rules $setup_margin $hold_margin

write_db $results/6_route.odb
