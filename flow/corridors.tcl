# Track use of the corridors at the top, from the global-route guides
# A net counts at a cut when one of its guides on a horizontal layer spans
# the cut inside the corridor. Cuts stand in the middle of every channel and
# at the east end of the pairing, where the south corridor is fullest.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core_box [$block getCoreArea]
set core_y0 [expr {[$core_box yMin] / 1000.0}]
set core_y1 [expr {[$core_box yMax] / 1000.0}]

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }]
  }
}
set boxes [lsort -real -index 0 $boxes]
set partition_y0 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 1 }]]
set partition_y1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 3 }]]
set corridors [list north $partition_y1 $core_y1 south $core_y0 $partition_y0]

set cuts {}
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lappend cuts [expr {([lindex $boxes $index-1 2] + [lindex $boxes $index 0]) / 2.0}]
}
lappend cuts [expr {[lindex $boxes end 2] - 1.0}]

set layers {M4 M6}
if {$top_layer eq "M7"} {
  lappend layers M2
}

# Guides: net name, an opening bracket, one box per line, a closing bracket
set counts {}
set guides [open $results/4_groute.guide]
while {[gets $guides line] >= 0} {
  set line [string trim $line]
  if {$line eq "("} {
    set seen {}
    continue
  }
  if {$line eq ")"} {
    foreach key $seen {
      dict incr counts $key
    }
    continue
  }
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer
  if {$layer ni $layers} {
    continue
  }
  set x0 [expr {$x0 / 1000.0}]
  set x1 [expr {$x1 / 1000.0}]
  set y0 [expr {$y0 / 1000.0}]
  set y1 [expr {$y1 / 1000.0}]
  foreach {corridor bottom top} $corridors {
    if {$y1 <= $bottom || $y0 >= $top} {
      continue
    }
    foreach cut $cuts {
      if {$x0 <= $cut && $x1 > $cut} {
        set key [list $corridor $cut $layer]
        if {$key ni $seen} {
          lappend seen $key
        }
      }
    }
  }
}
close $guides

set out [open $reports/4_groute_corridors.rpt w]
foreach {corridor bottom top} $corridors {
  set height [expr {$top - $bottom}]
  puts $out [format "%s corridor, %.2f um high" $corridor $height]
  puts $out [format "%10s  %s" "cut x um" [join [lmap layer $layers { format "%16s" "$layer nets/tracks" }] ""]]
  foreach cut $cuts {
    set row [format "%10.1f  " $cut]
    foreach layer $layers {
      set pitch [expr {[[$tech findLayer $layer] getPitch] / 1000.0}]
      set tracks [expr {int($height / $pitch)}]
      set nets [expr {[dict exists $counts [list $corridor $cut $layer]] ? [dict get $counts [list $corridor $cut $layer]] : 0}]
      append row [format "%9d/%-4d%2.0f%%" $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
    puts $out $row
  }
}
close $out
