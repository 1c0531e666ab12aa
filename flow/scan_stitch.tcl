# Scan chains stitched by location after global placement
# The flops are cut into 16 strips by x, west to east, and chain i takes
# strip i: north along the strip's west half and back south along its east
# half, so it starts and ends near the scan pins on the south edge. At the
# top, a chain enters the top's own segment first and then whatever the RTL
# wires to scan_in[i], usually a partition's scan input.

set block [ord::get_db_block]
set chains 16

# Flops on pclk (the top's APB slave) are kept apart for the last chain.
set apb_clock "NULL"
if {[$block findBTerm pclk] ne "NULL"} {
  set apb_clock [[$block findBTerm pclk] getNet]
}
set flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq $apb_clock} {
    lappend apb_flops [list $inst {*}[$inst getLocation]]
  } else {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]

# Drops what drives the net of a scan output now (the RTL ties it off), so
# that the last flop of the chain can drive it.
proc free_output {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      set inputs {}
      foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend inputs [$other getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {[$input getITermCount] == 1 && [$input getBTermCount] == 0} {
          set tie [[lindex [$input getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        } elseif {[$input getITermCount] == 0 && [$input getBTermCount] == 0} {
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# The net of a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The net on a flop's QN, made if nothing reads the flop
proc scan_output {block inst} {
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName].scan_q"]
    [$inst findITerm QN] connect $output
  }
  return $output
}

# A lockup latch on the chain, open while its clock is low, so that it holds
# the bit for half a cycle where the chain changes clock
proc lockup_latch {block name clock input} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$latch findITerm D] connect $input
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $latch
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set xs [lsort -integer [lmap flop $strip { lindex $flop 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach flop $strip {
    if {[lindex $flop 1] < $middle} {
      lappend north $flop
    } else {
      lappend south $flop
    }
  }
  set order [concat [lsort -integer -index 2 $north] [lsort -integer -decreasing -index 2 $south]]

  # No chain may end on the first stage of a synchronizer, whose output is
  # not yet settled in function.
  # Two such stages can sit side by side, so the nearest flop that is not one
  # moves to the end.
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && [string match *meta* [[lindex $order $index 0] getName]]} {
    incr index -1
  }
  if {$index < [llength $order] - 1} {
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
  }

  # At the top the chain first runs through the top's segment and then into
  # what scan_in[i] fed in the RTL.
  set previous [port_net $block "scan_in\[$chain\]"]
  set onward {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      lappend onward $iterm
      $iterm disconnect
    }
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [scan_output $block $inst]
  }

  # At the top the pclk flops of the APB slave join the last chain between
  # two lockup latches, so that the scan ports stay on clk.
  if {$chain == $chains - 1 && [llength $apb_flops]} {
    set apb_order [lsort -integer -index 1 $apb_flops]
    set latch [lockup_latch $block scan_lockup_pclk clk $previous]
    $latch setLocation {*}[lrange [lindex $apb_order 0] 1 2]
    $latch setPlacementStatus PLACED
    set previous [[$latch findITerm Q] getNet]
    foreach flop $apb_order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [scan_output $block $inst]
    }
    set latch [lockup_latch $block scan_lockup_clk pclk $previous]
    $latch setLocation {*}[lrange [lindex $apb_order end] 1 2]
    $latch setPlacementStatus PLACED
    set previous [[$latch findITerm Q] getNet]
    puts "scan chain $chain: [llength $apb_order] pclk flops between lockup latches"
  }

  # In a partition the last flop drives scan_out[i] in place of the tie-off.
  if {[llength $onward]} {
    foreach iterm $onward {
      $iterm connect $previous
    }
  } else {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      free_output $block $tied
      $port disconnect
      if {[$tied getTermCount] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $port connect $previous
  }
  puts "scan chain $chain: [llength $order] flops"
}

