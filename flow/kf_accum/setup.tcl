# kf_accum settings by stage

# Constraints and views
set sdc constraints/kf_accum.func.sdc
set blocks {}
set top_supply_layer M6
set top_layer M6

# Floorplan
# The width is four SRAMs and two 16.2 um gaps for the vote logic, the least
# that keeps the rows between the SRAMs 14 um wide. The height is the
# pairing's, which the top's 1.8:1 outline sets. Both are whole sites and
# rows, with a 1.08 um margin for the pins.
set die {0 0 68.04 200.07}
set core {1.08 1.08 66.96 198.99}
set macro_halo_x 1.0
set macro_halo_y 1.0
set row_gap 2.24
set grid flow/partition_grid.tcl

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
# Placed cell area over the core less the macros, for the floorplan check
set max_utilization 0.70
set place_density 0.70
