# Global route: routing guides, congestion and slack on global-route parasitics

set input $::env(RESULTS_DIR)/3_place.odb
source flow/common.tcl
read_sdc $sdc

# A quarter of every layer is held back for the detailed router.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# The route is kept even with overflow, so that the report shows where.
tee -file $reports/4_groute_layers.rpt {
  global_route -congestion_report_file $reports/4_groute_congestion.rpt -allow_congestion -verbose
}
write_guides $results/4_groute.guide

estimate_parasitics -global_routing
set stage 4_groute
set timed 1
source flow/report.tcl

# A level with partitions also reports the track use of its corridors.
if {[llength $blocks]} {
  source flow/corridors.tcl
}

write_db $results/4_groute.odb
