# Scan chains stitched again along the leaves of the built clock tree
# The placement stage stitches by location before the tree exists, so about
# half the links join flops on two different leaves, and those into a later
# leaf take hold buffers at the fast corner (runs/R19-accumulator-margin.rst).
# Here the flops are taken leaf by leaf, west to east, and cut into the 16
# chains; each chain runs north through the western half of its leaves and
# back south through the eastern half, so it starts and ends near the scan
# pins as before. The chains keep their ports and the ports' buffers.

set block [ord::get_db_block]
set chains 16

# What a net feeds on the way along a chain, through the buffers and
# inverters that repair put there: each entry is the kind, the object found
# and the load on this net through which it was reached.
proc scan_loads {net chain} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend found [list end $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        foreach deeper [scan_loads $output $chain] {
          lappend found [list {*}[lrange $deeper 0 1] $iterm]
        }
      }
    }
  }
  return $found
}

# The chains as placement left them
set flops {}
set passed {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first 1
  while {1} {
    set found [scan_loads $net $chain]
    if {[llength $found] != 1} {
      error "scan order: chain $chain has [llength $found] ways on from net [$net getName]"
    }
    lassign [lindex $found 0] kind object entry
    if {$kind eq "end"} {
      set tail($chain) $entry
      break
    }
    set si [$object findITerm SI]
    if {$first} {
      set head($chain) [$si getNet]
      set first 0
    } else {
      set driver [[$si getNet] getFirstOutput]
      if {$driver ne "NULL" && ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        lappend passed [$driver getInst]
      }
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

# Leaves west to east, each leaf's flops south to north
set leaves {}
foreach inst $flops {
  set leaf [[[$inst findITerm CLK] getNet] getName]
  dict lappend leaves $leaf $inst
}
set ranked {}
dict for {leaf members} $leaves {
  set x 0.0
  foreach inst $members {
    set x [expr {$x + [lindex [$inst getLocation] 0]}]
  }
  lappend ranked [list $leaf [expr {$x / [llength $members]}]]
}
set sequence {}
foreach entry [lsort -real -index 1 $ranked] {
  set members {}
  foreach inst [dict get $leaves [lindex $entry 0]] {
    lappend members [list $inst [lindex [$inst getLocation] 1]]
  }
  foreach member [lsort -integer -index 1 $members] {
    lappend sequence [lindex $member 0]
  }
}
set length [expr {([llength $sequence] + $chains - 1) / $chains}]

# Every scan input comes off its net before the chains are joined again.
foreach inst $flops {
  [$inst findITerm SI] disconnect
}
for {set chain 0} {$chain < $chains} {incr chain} {
  $tail($chain) disconnect
}

set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set piece [lrange $sequence [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # The chain's leaves, north through the western half and south through
  # the eastern half
  set groups {}
  foreach inst $piece {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centers {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    lappend centers [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set xs [lsort -real [lmap center $centers { lindex $center 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach center $centers {
    if {[lindex $center 1] < $middle} {
      lappend north $center
    } else {
      lappend south $center
    }
  }
  set order {}
  foreach center [lsort -real -index 2 $north] {
    set members [lmap inst [dict get $groups [lindex $center 0]] { list $inst [lindex [$inst getLocation] 1] }]
    foreach member [lsort -integer -index 1 $members] {
      lappend order [lindex $member 0]
    }
  }
  foreach center [lsort -real -decreasing -index 2 $south] {
    set members [lmap inst [dict get $groups [lindex $center 0]] { list $inst [lindex [$inst getLocation] 1] }]
    foreach member [lsort -integer -decreasing -index 1 $members] {
      lappend order [lindex $member 0]
    }
  }

  # No chain may end on the first stage of a synchronizer.
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && [string match *meta* [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < [llength $order] - 1} {
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
  }

  set previous $head($chain)
  set previous_leaf ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  $tail($chain) connect $previous
  puts "scan chain $chain: [llength $order] flops on [dict size $groups] leaves"
}
puts "scan links between two leaves: $crossings of [llength $flops]"

# Buffers that served only a scan input drive nothing now.
set removed 0
while {[llength $passed]} {
  set next {}
  foreach inst [lsort -unique $passed] {
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL" && [$output getITermCount] == 1 && [$output getBTermCount] == 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set driver [[$iterm getNet] getFirstOutput]
          if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            lappend next [$driver getInst]
          }
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  set passed $next
}
puts "scan buffers left without loads and removed: $removed"
