# kf_pairing settings by stage

# Constraints and views
set sdc constraints/kf_pairing.func.sdc
set blocks {}
set top_supply_layer M6
set top_layer M6

# Floorplan
# The core is the placed cell area over 0.60 at the accumulators' height, in
# whole sites and rows with a 1.08 um margin for the pins.
set die {0 0 74.412 180.36}
set core {1.08 1.08 73.332 179.28}
set macro_halo_x 1.0
set macro_halo_y 1.0
set grid flow/partition_grid.tcl

# Pins
set south_pins {
  peak_outer_valid peak_outer_ready peak_outer_done peak_outer_data
  peak_inner_valid peak_inner_ready peak_inner_done peak_inner_data
  cfg_radius cfg_tolerance cfg_min_dcurv
  rst clk pairing_empty
  scan_en scan_in scan_out
}
set east_pins {cand_valid cand_data cand_last}

# Placement
# Placed cell area over the core less the macros, for the floorplan check
set min_utilization 0.55
set max_utilization 0.70
set place_density 0.70
