# ankaa_kf floorplan: partitions in a row between the corridors, pins by edge

# Partitions
# West to east: u_accum0 to u_accum3, then u_pairing, each on a 0.432 um
# grid so that its pins and rows fall on the top's tracks and rows.
set block [ord::get_db_block]
lassign $core core_x0 core_y0 core_x1 core_y1
set step 0.432
set y [expr {$core_y0 + ceil($corridor / 2.16) * 2.16}]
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
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set snapped [expr {round($x / $step) * $step}]
  place_macro -macro_name $name -location [list $snapped $y] -orientation R0
  set x [expr {$snapped + $width + $channel}]
}

# Pins
# The readout bus enters and leaves at the north end of the west and east
# edges, next to its register stages in the north corridor, and the stub
# streams enter just below it. Candidates leave east beside the output
# registers, and APB, clock, resets and scan come in on the south edge.
lassign $die die_x0 die_y0 die_x1 die_y1
set north_end [expr {$die_y1 - 2.0}]
place_pin_row $west_pins left [expr {$north_end - 54.0}] $north_end 0.192 M4
place_pin_row $west_stub_pins left [expr {$north_end - 100.0}] [expr {$north_end - 56.0}] 0.384 M4
place_pin_row $east_pins right [expr {$north_end - 54.0}] $north_end 0.192 M4
place_pin_row $east_candidate_pins right [expr {$north_end - 100.0}] [expr {$north_end - 56.0}] 0.384 M4
place_pin_row $south_pins bottom [expr {$die_x1 / 2 - 40.0}] [expr {$die_x1 / 2 + 40.0}] 0.384 M5

# Placement guides
# The placer closes a region to every cell outside its group, so the guides
# are kept to what needs them and the rest of the top is left free. The stub
# input, both stub buffers and the broadcast's hold logic fill the west
# strip, so that the buffers' read muxes and the pop loop stay inside it, and
# each broadcast copy gets a box in the north corridor over its partition's
# stub pins. Everything else follows its pins and loads.
proc guide {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * 1000)} }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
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

guide west [list $core_x0 $core_y0 [expr {$west_edge - $macro_halo_x}] $core_y1] {
  u_input.* u_inner_buffer.* u_outer_buffer.* u_broadcast.hold_count* u_broadcast.busy_seen*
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
