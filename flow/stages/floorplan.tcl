# Floorplan: die, macros, pins, taps, power grid and scan flops

set input $::env(RESULTS_DIR)/1_synth.v
source flow/common.tcl
source flow/pins.tcl

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Cell mix of the netlist as synthesized
set stage 1_synth
set timed 0
source flow/report.tcl

source flow/$design/floorplan.tcl

# Taps
# Rows stop a halo short of every macro, and each row piece is closed by
# taps at both ends.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source $grid
pdngen

# The swap makes new instances, so the constraints are read after it.
source flow/scan_swap.tcl
read_sdc $sdc

set stage 2_floorplan
source flow/report.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
