# ankaa_kf settings by stage

# Constraints and views
set sdc constraints/ankaa_kf.func.sdc
set blocks {kf_accum kf_pairing}
set top_supply_layer M9
set top_layer M7

# Floorplan
# West to east: the stub-buffer strip, the four accumulators and the pairing
# with channels of at least 6 um between them, and the output strip. South to
# north: a corridor of at least 16 um, the partitions and another corridor.
# The die is 1.8 times as wide as it is high, and the north corridor takes
# the height that this leaves, about 20 um. At 16 um its M4 tracks were 91%
# full with the readout bus and the buffered broadcast. The west strip holds
# the stub buffers at 60% of its rows.
set die {0 0 394.146 218.97}
set core {1.08 1.08 393.066 217.89}
set west_strip 41.31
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
}
set south_scan_out_pins {scan_out}

# Placement
# Placed cell area over the core less the macros, for the floorplan check.
# The top is bound by its wiring, not by its cells.
set min_utilization 0.0
set max_utilization 0.70
set place_density 0.60
