# Holds a placed or routed design to its floorplan and scan targets:
# utilization, SLVT share, macro keep-outs and orientation, outline and channels, pin sides, routing
# layers, scan flops and the 16 chains. Ends with exit 1 on any miss.

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
source flow/$design/setup.tcl
source flow/pins.tcl

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($micron * $micron)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (%.0f%% to %.0f%%)" [expr {100 * $utilization}] \
  [expr {100 * $min_utilization}] [expr {100 * $max_utilization}]]
if {$utilization > $max_utilization} {
  fail [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}
if {$utilization < $min_utilization} {
  fail [format "utilization %.1f%% under %.0f%%" [expr {100 * $utilization}] [expr {100 * $min_utilization}]]
}

# SLVT share of the instances, fillers and taps aside, at most 25%
set counted 0
set slvt 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max($counted, 1)}]
puts [format "SLVT %d of %d instances, %.1f%% (at most 25%%)" $slvt $counted $slvt_share]
if {$slvt_share > 25.0} {
  fail [format "SLVT share %.1f%% over 25%%" $slvt_share]
}

# Macros: inside the core, apart, and no cell within the keep-out
set halo_x [expr {round($macro_halo_x * $micron)}]
set halo_y [expr {round($macro_halo_y * $micron)}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    fail "macro [$macro getName] leaves the core"
  }
  if {![$macro isFixed]} {
    fail "macro [$macro getName] is not fixed"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$far xMin] && [$box xMin] < [$far xMax] &&
        [$box yMax] > [$far yMin] && [$box yMin] < [$far yMax]} {
      fail "macros [$macro getName] and [$other getName] overlap"
    }
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      fail "cell [$inst getName] inside the keep-out of [$macro getName]"
    }
  }
}

# Outline and partitions: 1.8 to 1, channels of 6 to 12 um between the
# partitions and corridors of at least 16 um north and south of them
set die_box [$block getDieArea]
set aspect [expr {double([$die_box dx]) / [$die_box dy]}]
if {[llength $blocks]} {
  puts [format "outline %.3f by %.3f um, %.3f to 1" [expr {[$die_box dx] / double($micron)}] \
    [expr {[$die_box dy] / double($micron)}] $aspect]
  if {abs($aspect - 1.8) > 0.01} {
    fail [format "outline is %.3f to 1, not 1.8" $aspect]
  }
  set boxes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] in $blocks} {
      set box [$macro getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($micron)} }]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set width [expr {[lindex $boxes $index 0] - [lindex $boxes $index-1 2]}]
    if {$width < 6.0 || $width > 12.0} {
      fail [format "channel of %.3f um at x %.3f um" $width [lindex $boxes $index 0]]
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set south [expr {$y0 - [$core_box yMin] / double($micron)}]
    set north [expr {[$core_box yMax] / double($micron) - $y1}]
    if {$south < $corridor || $north < $corridor} {
      fail [format "corridors of %.3f and %.3f um at the partition at x %.3f um" $south $north $x0]
    }
  }
}

# SRAM orientation: inner banks mirrored with their pins east, outer banks
# unrotated with their pins west
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$macro getName]
  set expected [expr {[string match *inner* $name] ? "MY" : "R0"}]
  if {[$macro getOrient] ne $expected} {
    fail "SRAM $name is [$macro getOrient], not $expected"
  }
}
puts "macros [llength $macros]"

# Pin sides
set die [$block getDieArea]
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach {edge distance} [list \
      left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
      bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]] {
    if {$distance == 0} {
      return $edge
    }
  }
  return inside
}
set sides {}
foreach {list edge} {north_pins top south_pins bottom east_pins right west_pins left
                     west_stub_pins left east_candidate_pins right south_scan_out_pins bottom} {
  if {[info exists $list]} {
    foreach name [ports_named [set $list]] {
      dict set sides $name $edge
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    fail "port $name has no pin"
    continue
  }
  if {![dict exists $sides $name]} {
    fail "port $name has no side in the floorplan"
  } elseif {[edge_of $bterm] ne [dict get $sides $name]} {
    fail "port $name is on the [edge_of $bterm] edge, not [dict get $sides $name]"
  }
}
puts "ports [dict size $sides]"

# Routing layers: signal pins up to the level's top layer, supply wires up to
# M6 in a partition and M9 at the top
set top_level [layer_number $top_layer]
set supply_level [layer_number $top_supply_layer]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
      if {$level > $limit} {
        fail "pin of [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# Scan flops
set flops 0
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}
puts "flops $flops, scan flops [llength $scan_flops]"
if {$flops != [llength $scan_flops]} {
  fail "[expr {$flops - [llength $scan_flops]}] flops are not scan flops"
}

# Chains: from scan_in[i] through SI and QN, across the partitions' own
# chains at the top and the lockup latches, to scan_out[i]. Buffers and
# inverters that repair put on a chain are passed through.
proc chain_step {net chain} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "scan_in\[$chain\]" && [[$inst getMaster] isBlock]} {
        lappend found [list block $inst]
      } elseif {$pin eq "D" && [string match scan_lockup* [$inst getName]]} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended} {
    set found [chain_step $net $chain]
    if {[llength $found] != 1} {
      fail "chain $chain has [llength $found] ways on from net [$net getName]"
      break
    }
    lassign [lindex $found 0] kind object
    switch $kind {
      end {
        set ended 1
      }
      flop {
        dict incr on_chain [$object getName]
        set last [$object getName]
        incr length
        set net [[$object findITerm QN] getNet]
      }
      block {
        set net [[$object findITerm "scan_out\[$chain\]"] getNet]
      }
      lockup {
        set net [[$object findITerm Q] getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "chain $chain is open after $last"
      break
    }
  }
  if {$ended && $length == 0} {
    fail "chain $chain holds no flop of this level"
  }
  if {[string match *meta* $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  puts "chain $chain: $length flops of this level"
}
set missing 0
foreach inst $scan_flops {
  if {![dict exists $on_chain [$inst getName]]} {
    incr missing
  } elseif {[dict get $on_chain [$inst getName]] > 1} {
    fail "[$inst getName] is on a chain twice"
  }
}
if {$missing} {
  fail "$missing scan flops are on no chain"
}

if {$failures} {
  puts "check_floorplan $design: $failures failures"
  exit 1
}
puts "check_floorplan $design: pass"
