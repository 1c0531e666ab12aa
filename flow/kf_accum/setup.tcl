# kf_accum settings by stage

# Constraints and views
set sdc constraints/kf_accum.func.sdc
set blocks {}
set top_supply_layer M6
set top_layer M6

# Floorplan
# The core is the final revision's placed cell area over 0.62 plus the SRAMs,
# at the height that gives the top its 1.8 to 1 outline, in whole sites and
# rows with a 1.08 um margin for the pins.
set die {0 0 60.696 180.36}
set core {1.08 1.08 59.616 179.28}
set macro_halo_x 1.0
set macro_halo_y 1.0

# The gap between facing SRAM pin edges is the narrowest that the global
# route takes without extra overflow. At 4 um the demand on the layers rose
# and the route overflowed. Vote logic that doesn't fit in the gap sits above
# and below the stack.
set sram_gap 6.0
# Rows of SRAMs 30.24 um apart, 14 times the 2.16 um grid of the pins
set row_gap 2.24
set grid flow/kf_accum/grid.tcl

# Pins
set north_pins {bc_inner_valid bc_inner_data bc_outer_valid bc_outer_data bc_last bc_event}
set south_pins {
  scan_in scan_en
  cfg_valid cfg_write cfg_addr cfg_wdata cfg_rdata
  rst part_id clk accum_busy accum_empty
  peak_inner_valid peak_inner_ready peak_inner_done peak_inner_data
  peak_outer_valid peak_outer_ready peak_outer_done peak_outer_data
  scan_out
}

# Placement
# Placed cell area over the core less the macros, for the floorplan check.
# The base revision lies about five points under the final one.
set min_utilization 0.55
set max_utilization 0.70
set place_density 0.70
