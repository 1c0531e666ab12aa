# Routed kf_accum in one part_id context at one corner

set context $::env(PART_ID)
set results $::env(RESULTS_DIR)
set input $results/6_final.odb
set parasitics $results/6_final.spef
foreach file [list $input $parasitics] {
  if {![file readable $file]} {
    puts "CONTEXT TIMING FAIL: missing $file"
    exit 1
  }
}
if {$context ni {0 1 2 3}} {
  puts "CONTEXT TIMING FAIL: part_id $context is not 0 to 3"
  exit 1
}

source flow/common.tcl

# The constraints are read with the parasitics in place, as sign-off reads
# them, because the port budgets count from the mean clock arrival that the
# SDC computes. The SPEF is then read again for the loads that the SDC sets.
set ::clock_tree_built 1
read_spef $parasitics
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top ties part_id, and the timer's delay for inputs that switch
# together depends on the tied values, so each context is timed apart.
set_case_analysis [expr {$context & 1}] [get_ports {part_id[0]}]
set_case_analysis [expr {$context >> 1}] [get_ports {part_id[1]}]
read_spef $parasitics

# Setup at the slow corner, hold at the fast one
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set path_delay [expr {$check eq "hold" ? "min" : "max"}]
set worst [sta::worst_slack -$path_delay]
set total [sta::total_negative_slack -$path_delay]

set report $reports/part_id${context}_$corner.rpt
set out [open $report w]
puts $out [format "context part_id %d corner %s %s WNS %.1f ps TNS %.1f ps" \
  $context $corner $check $worst $total]
close $out
report_checks -path_delay $path_delay -group_path_count 10 -format end >> $report
report_checks -path_delay $path_delay -digits 1 >> $report
puts [exec head -1 $report]
