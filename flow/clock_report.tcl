# Clock insertion delay and skew of one routed level at one corner

set input $::env(RESULTS_DIR)/6_final.odb
source flow/common.tcl
source flow/clock_stats.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set out [open $reports/clock_$corner.rpt w]
puts $out "$design clock clk at $corner, extracted parasitics"
clock_stats clk {} $out
close $out
puts [exec cat $reports/clock_$corner.rpt]
