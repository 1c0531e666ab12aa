# ankaa_kf settings by stage

# Constraints and views
set sdc constraints/ankaa_kf.func.sdc
set blocks {kf_accum kf_pairing}
set top_supply_layer M9
set top_layer M7

# Floorplan
# The core is the 44.28 um stub-buffer strip, four accumulators and the
# pairing with 6 um channels between them, and a 15 um strip for the output
# registers, by two corridors of at least 16 um and the partitions' 200.07 um
# height. Both are rounded up to whole sites and rows.
set die {0 0 424.602 235.71}
set core {1.08 1.08 423.522 234.63}
set west_strip 44.28
set channel 6.0
set corridor 16.0
set grid flow/ankaa_kf/grid.tcl

# Rows stop 3 um short of a partition's east and west edges, so the channels
# hold only wires, and 1 um short of its north and south edges.
set macro_halo_x 3.0
set macro_halo_y 1.0

# Pins, from the north or west end of their stretch
set west_pins {daq_in}
set west_stub_pins {stub_inner_valid stub_inner_data stub_outer_valid stub_outer_data stub_last stub_event}
set east_pins {daq_out}
set east_candidate_pins {cand_valid cand_data cand_last}
set south_pins {
  scan_in scan_en rst_n clk
  pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr
  scan_out
}

# Placement
# Placed cell area over the core less the macros, for the floorplan check
set max_utilization 0.70
set place_density 0.60
