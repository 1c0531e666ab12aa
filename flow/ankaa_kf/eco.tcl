# ankaa_kf ECO edits on the routed database
#
# The routed top read +0.8 ps of setup at SS in the flow's own extraction,
# where the sign-off command read -4.0 ps on u_accum0/cfg_rdata[5] to
# u_regfile.response_data[5] (run R10). Timed on the sign-off command's own
# parasitics, the flow's timer reads the same -3.8 ps: the two extractions
# differ, and give the long wires from the partitions' read data into the
# register file about 7 ps more delay in sign-off. Setup repair on the
# routed top stopped at +3.4 ps on that path, with the cells already sized.

# 1. Useful skew for the read-data register's bits 4 and 5, the two within
# 10 ps of zero in sign-off: each flop's clock pin gets a buffer of its own
# (about 15 ps at SS). The register is read only by the APB slave's prdata,
# through a crossing bounded by set_max_delay -ignore_clock_latency, and by
# its own enable, so the later clock costs no other setup path; hold on the
# paths into it is repaired in step 4.
global_route -start_incremental
foreach bit {4 5} {
  set clock_pin [get_pins "u_regfile.response_data\[$bit\]\$_DFFE_PP_/CLK"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin \
    -buffer_name eco_skew_response_$bit -net_name eco_skew_response_$bit
}

# 2. Useful skew the other way for the partitions' reset register, clocked
# from the input of its leaf buffer (about 40 ps earlier at SS). Its path to
# u_accum0/rst read +7.1 ps in the flow and -2.3 ps in sign-off (R12), 7.7 ps
# of the gap on the launch clock's M6 and M7 trunk, where sign-off's
# capacitance is higher; repair cannot shorten the clock. Its own input
# from the core reset synchronizer has 300 ps of setup to spare. Hold on its
# scan output path is repaired in step 4. Both nets are routed again.
set reset_clock_pin [get_pins -of_objects [get_cells partition_reset*] -filter "name == CLK"]
if {[llength $reset_clock_pin] != 1} {
  error "eco: expected one clock pin of partition_reset, found [llength $reset_clock_pin]"
}
set leaf_net [get_nets -of_objects $reset_clock_pin]
set leaf_buffer [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
set trunk_net [get_nets -of_objects [get_pins -of_objects $leaf_buffer -filter "direction == input"]]
disconnect_pin $leaf_net $reset_clock_pin
connect_pin $trunk_net $reset_clock_pin
set block [ord::get_db_block]
foreach net [list $leaf_net $trunk_net] {
  set wire [[$block findNet [get_full_name $net]] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# 3. Hold buffers of the readout bus inputs, repaired again on the routed
# tree. The clock tree stage put four to six hold buffers on each daq_in
# bit against the tree's estimated arrivals. On the routed tree these paths
# kept 28 to 43 ps of hold at FF, over the 8 ps margin, while setup at SS was
# down to +0.7 ps in sign-off (run R18), and the routed repair takes no hold
# buffer out. They are all taken out here, and step 4 pads each bit again to
# the routed clock.
set taken {}
set rerouted {}
foreach port [get_ports daq_in*] {
  set chain {}
  set net [get_nets -of_objects $port]
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set cell [get_cells -of_objects $loads]
    if {![string match hold* [get_full_name $cell]] && ![string match input* [get_full_name $cell]]} {
      break
    }
    lappend chain $cell
    lappend rerouted [get_full_name $net]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  lappend rerouted [get_full_name $net]
  if {[llength $loads] != 1} {
    error "eco: daq_in chain of [get_full_name $port] ends in [llength $loads] loads"
  }
  foreach cell $chain {
    if {[string match hold* [get_full_name $cell]]} {
      lappend taken $cell
    }
  }
}
puts "hold buffers taken out of daq_in: [llength $taken]"

# The readout and scan outputs took the same padding between their last
# stage and the port buffers. After the accumulators' scan chains were
# stitched along their leaves, the final top's routed repair stopped at
# -0.8 ps of setup on daq_out[223], behind two hold buffers of 75 ps at SS,
# and then at -0.1 ps on scan_out[12], behind six, while sign-off gave every
# output 68 ps of hold or more at FF (run R20). These buffers come out too,
# and step 4 pads again where the routed clock needs it; the hold of a scan
# output is the same path in both modes.
set taken_out 0
foreach port [get_ports {daq_out* scan_out*}] {
  set net [get_nets -of_objects $port]
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $loads] > 1 || [llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects $drivers]
    if {![string match hold* [get_full_name $cell]] && ![string match output* [get_full_name $cell]]} {
      break
    }
    lappend rerouted [get_full_name $net]
    if {[string match hold* [get_full_name $cell]]} {
      lappend taken $cell
      incr taken_out
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  lappend rerouted [get_full_name $net]
}
puts "hold buffers taken out of daq_out and scan_out: $taken_out"
if {[llength $taken]} {
  remove_buffers {*}[lmap cell $taken { get_full_name $cell }]
}
foreach name [lsort -unique $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1

# 4. Setup repair again on the routed top, on parasitics extracted for every
# net exactly, with hold to the level's margin; the changed nets are routed
# incrementally. The setup margin of 13 ps is the most by which the flow's
# scaled extraction read more slack than sign-off's at the top, on the long
# wires of the broadcast and the readout bus, whose segments sign-off lumps
# at their far ends (runs/R17-extraction-scale.rst). At 7 ps, the figure of
# R13's fewer paths, the final top missed by 1.7 ps on daq_out[151]. The top's cells take
# 7,700 of the 27,800 um2 that the partitions leave free, so cell area is
# priced low (20 % of area for 1 % of the period).
eco_routed_timing $rules 13 $hold_margin 20
