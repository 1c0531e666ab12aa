# ankaa_kf floorplan: partitions in a row between the corridors, pins by edge

# Partitions
# West to east: u_accum0 to u_accum3, then u_pairing. Each stands on a
# 0.432 um grid, so that its pins and rows fall on the top's tracks and rows,
# and its south edge on a 2.16 um grid, so that the pairing's M4 pins do too.
set block [ord::get_db_block]
lassign $core core_x0 core_y0 core_x1 core_y1
set step 0.432
set y [expr {ceil(($core_y0 + $corridor) / 2.16) * 2.16}]
set x [expr {$core_x0 + $west_strip}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    lappend partitions [$inst getName]
  }
}
set order {u_accum0 u_accum1 u_accum2 u_accum3 u_pairing}
if {[lsort $partitions] ne [lsort $order]} {
  error "partitions found: $partitions"
}
foreach name $order {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set snapped [expr {ceil($x / $step - 1e-6) * $step}]
  place_macro -macro_name $name -location [list $snapped $y] -orientation R0
  set x [expr {$snapped + [$master getWidth] / 1000.0 + $channel}]
  set height [expr {[$master getHeight] / 1000.0}]
}
set east_strip [expr {$core_x1 - ($x - $channel)}]
set north_corridor [expr {$core_y1 - $y - $height}]
if {$east_strip < $channel || $north_corridor < $corridor} {
  error "the partitions leave an east strip of $east_strip um and a north corridor of $north_corridor um"
}
puts [format "east strip %.3f um, corridors %.3f and %.3f um" $east_strip [expr {$y - $core_y0}] $north_corridor]

# Pins
# The readout bus enters and leaves at the north end of the west and east
# edges, level with the north corridor that carries it, on three layers in
# turn. Spread over 54 um of each edge on M4 alone, it had to climb the west
# strip's east side to reach the corridor, and that side was the top's worst
# global-route crowding. The stub streams enter below it. Candidates leave east beside the output
# registers, and APB, clock, resets and scan come in on the south edge.
# Every scan chain ends in the pairing, so scan_out leaves under it.
lassign $die die_x0 die_y0 die_x1 die_y1
set north_end [expr {$die_y1 - 2.0}]
set corridor_y0 [expr {$y + $height}]
place_pin_row $west_pins left $corridor_y0 $north_end 0.07 {M2 M4 M6}
place_pin_row $west_stub_pins left [expr {$north_end - 100.0}] [expr {$north_end - 56.0}] 0.384 M4
place_pin_row $east_pins right $corridor_y0 $north_end 0.07 {M2 M4 M6}
place_pin_row $east_candidate_pins right [expr {$north_end - 100.0}] [expr {$north_end - 56.0}] 0.384 M4
place_pin_row $south_pins bottom [expr {$die_x1 / 2 - 40.0}] [expr {$die_x1 / 2 + 40.0}] 0.384 M5
set pairing [[$block findInst u_pairing] getBBox]
place_pin_row $south_scan_out_pins bottom [expr {[$pairing xMin] / 1000.0}] [expr {[$pairing xMax] / 1000.0}] 0.384 M5

# Placement guides
# The placer closes a region to every cell outside its group, so the guides
# are kept to what needs them and the rest of the top is left free. The stub
# input, both stub buffers and the broadcast's hold logic fill the west
# strip, so that the buffers' shift and pop logic stays inside it, and each
# broadcast copy gets a box in the north corridor over its partition's stub
# pins. The port registers of the readout bus and the candidates stand in the
# strips beside their pins, since the port budgets leave them 325 to 360 ps
# inside the block, and the candidates' counters in the south corridor would
# otherwise pull them away; the counters read copies of the candidate
# flags, which stay free. Everything else follows its pins and loads.
proc guide {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * 1000)} }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "guide $name: $count instances"
}

set partition_box {}
foreach name $order {
  set box [[$block findInst $name] getBBox]
  dict set partition_box $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }]
}
lassign [dict get $partition_box u_accum0] west_edge partition_y0 - partition_y1

# The two stub buffers stand side by side, each the full height of the strip
# below the corridor, with their heads at the top beside the broadcast. One
# above the other, the lower buffer's head had to run up through the upper
# one, and the repair buffers of those wires lined the strip's east side,
# where the top's global route was most crowded. The outer stream's input
# registers join its buffer, the rest of the input logic the inner one.
set strip_x1 [expr {$west_edge - $macro_halo_x}]
set strip_middle [expr {($core_x0 + $strip_x1) / 2.0}]
guide west_outer [list $strip_middle $core_y0 $strip_x1 $partition_y1] {
  u_outer_buffer.* u_input.outer_*
}
guide west_inner [list $core_x0 $core_y0 $strip_middle $partition_y1] {
  u_inner_buffer.* u_input.*
}

# The readout bus's first stage and the broadcast's first stage and hold
# logic stand at the top of the strip, level with the north corridor, so that their outputs run
# straight east in it.
guide northwest [list $core_x0 $partition_y1 $strip_x1 $core_y1] {
  u_broadcast.west_* u_broadcast.hold* u_daq.west_stage*
}

# Each broadcast copy is a slice of the flattened register words: 48 bits of
# each stream's data, 6 of the tag and 1 of each flag per partition.
set copy 0
foreach name {u_accum0 u_accum1 u_accum2 u_accum3} {
  lassign [dict get $partition_box $name] x0 - x1 -
  set centre [expr {($x0 + $x1) / 2.0}]
  set patterns {}
  foreach {word width} {bc_inner_data 48 bc_outer_data 48 bc_event 6 bc_inner_valid 1 bc_outer_valid 1 bc_last 1} {
    for {set bit [expr {$copy * $width}]} {$bit < ($copy + 1) * $width} {incr bit} {
      lappend patterns "u_broadcast.$word\\\[$bit\\\]*"
    }
  }
  guide north_$copy [list [expr {$centre - 20.0}] [expr {$partition_y1 + $macro_halo_y}] [expr {$centre + 20.0}] $core_y1] $patterns
  incr copy
}

lassign [dict get $partition_box u_pairing] - - pairing_x1 -
set east_x0 [expr {$pairing_x1 + $macro_halo_x}]
guide east [list $east_x0 [expr {$north_end - 100.0}] $core_x1 [expr {$north_end - 56.0}]] {
  u_cand.cand_*
}

# The first slice of each peak port stands in a 6 um strip of the south
# corridor under its partition, so that the partition's ready and valid pins
# see a local flop; the rest of the corridor stays open to other cells.
set copy 0
foreach name {u_accum0 u_accum1 u_accum2 u_accum3} {
  lassign [dict get $partition_box $name] x0 - x1 -
  set top_y [expr {$partition_y0 - $macro_halo_y}]
  guide south_$copy [list $x0 [expr {$top_y - 6.0}] $x1 $top_y] [list \
    "gen_slice\\\[$copy\\\].u_outer_local.*" "gen_slice\\\[$copy\\\].u_inner_local.*"]
  incr copy
}
guide northeast [list $east_x0 [expr {$north_end - 54.0}] $core_x1 $core_y1] {
  u_daq.daq_out*
}

# Synthesis puts an inverter between a port register's QN and its pin, or a
# buffer behind an input pin. These cells join the register's guide, or the
# placer pulls them towards the register's other loads.
proc guide_port_cells {name patterns} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set count 0
  foreach port [ports_named $patterns] {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "guide $name: $count port cells"
}
guide_port_cells northwest $west_pins
guide_port_cells east $east_candidate_pins
guide_port_cells northeast $east_pins
