# Stage report: cell mix and area, and once constraints are read, slack and
# the worst paths

set report $reports/$stage.rpt
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]

# Cell mix, without fillers and taps
set cells 0
set flops 0
set scan_flops 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr vt_count $vt
  }
}
set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($micron * $micron)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

set out [open $report w]
puts $out "stage $stage, corner $corner"
puts $out [format "cells %d (flops %d, scan flops %d), macros %d" $cells $flops $scan_flops $macros]
dict for {vt count} $vt_count {
  puts $out [format "  %-3s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $out [format "cell area %.1f um2, core %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $core_area $macro_area [expr {100 * $utilization}]]
if {!$timed} {
  close $out
  return
}
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $out

report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

