# Layout steps that need the layout tool's own commands. The stage scripts in
# flow/ call these procedures, so that they keep to OpenROAD's commands.

# Clock tree whose skew stays within max_skew (ps) rather than being spent on
# timing. With pin_latencies set, latencies that the stage has set on clock
# pins are built into the tree as skew and then removed.
proc build_clock_tree {root buffers max_skew {pin_latencies 0}} {
  set options {}
  if {$pin_latencies} {
    lappend options -latency_as_skew
  }
  clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $max_skew {*}$options
}

# Repair on extracted parasitics after detailed routing: setup and hold to
# their margins (ps), slew and load, each round routed and extracted again; then the
# last router markers mended and the wiring checked by metal
proc finish_routing {rules setup_margin hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args {-case_ports}
  set left [finish_route]
  puts "router markers left: $left"
  set faults [check_wiring]
  puts "wiring faults: $faults"
}

# GDS of the routed design: the cells' layouts merged under the database's
# own shapes; cells matching allow_empty may have no layout
proc write_layout_gds {file technology cells allow_empty} {
  write_gds -tech $technology -cells $cells -allow_empty $allow_empty $file
}

# Slew, load and fanout repair that also buffers the nets of ports under
# case analysis (scan_en), keeping margin percent of each slew limit
proc repair_limits {margin} {
  repair_design -case_ports -slew_margin $margin
}

# ECO round on a routed database: setup and hold repaired to their margins
# (ps) on parasitics extracted exactly, every net priced rather than a
# selection, with area_per_period percent of cell area given for 1 % of the
# period where the core has room; each round gaining any slack is kept. The
# last router markers are then mended and the wiring checked by metal.
proc eco_routed_timing {rules setup_margin hold_margin area_per_period} {
  set_opt_config -area_per_period $area_per_period
  repair_routed_timing -extract_args [list -ext_model_file $rules -exact] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args {-case_ports} -all_gains
  set left [finish_route]
  puts "router markers left: $left"
  set faults [check_wiring]
  puts "wiring faults: $faults"
}

# Slew and load repair on a routed database under the constraints in force,
# keeping margin percent of each slew limit, with no setup or hold work; the
# changed nets are routed again and checked
proc eco_routed_limits {rules margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules -exact] \
    -skip_hold -design_args [list -case_ports -slew_margin $margin]
  set left [finish_route]
  puts "router markers left: $left"
  set faults [check_wiring]
  puts "wiring faults: $faults"
}
