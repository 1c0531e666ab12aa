# Clock insertion delay and skew of one routed level at one corner

set input $::env(RESULTS_DIR)/6_final.odb
source flow/common.tcl
source flow/clock_stats.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# The top's pclk tree feeds the APB slave alone
set out [open $reports/clock_$corner.rpt w]
foreach clock {clk pclk} {
  if {![llength [get_clocks -quiet $clock]]} {
    continue
  }
  puts $out "$design clock $clock at $corner, extracted parasitics"
  clock_stats $clock {} $out
}
close $out
puts [exec cat $reports/clock_$corner.rpt]
