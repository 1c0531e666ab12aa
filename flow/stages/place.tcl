# Placement: global placement, scan stitching, repair and legalization

set input $::env(RESULTS_DIR)/2_floorplan.odb
source flow/common.tcl
read_sdc $sdc

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

# The stitch adds the top's lockup latches, which the constraints name.
read_sdc $sdc

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
# scan_en is held by case analysis in function, so its tree is built here
# for slew and load alone.
repair_limits 0
adopt_guided_cells
detailed_placement

# Setup repair by sizing and buffering, so that what the report still shows
# is for the RTL to shorten
repair_timing -setup
adopt_guided_cells
detailed_placement
check_placement

# Reports at the slow corner with placement parasitics
estimate_parasitics -placement
set stage 3_place
set timed 1
source flow/report.tcl

write_db $results/3_place.odb
write_def $results/3_place.def
