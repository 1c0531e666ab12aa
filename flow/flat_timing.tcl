# Flat timing across the hierarchy: the top's routed netlist with the routed
# netlists of its partitions, each with its own extracted parasitics, in one
# mode at one corner a session

set mode $::env(FLAT_MODE)
set corner $::env(CORNER)
set revision $::env(FLAT_REVISION)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
set objects $::env(OBJECTS_DIR)
file mkdir $reports

foreach vt {LVT RVT SLVT} {
  read_liberty $objects/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib
  read_liberty $objects/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib
  read_liberty $objects/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib
  read_liberty $objects/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# Partitions first, so that the top's instances link to their netlists
set partitions {u_accum0 kf_accum u_accum1 kf_accum u_accum2 kf_accum u_accum3 kf_accum u_pairing kf_pairing}
foreach level {kf_accum kf_pairing ankaa_kf} {
  read_verilog $revision/$level/6_final.v
}
link_design -hier ankaa_kf

read_spef $revision/ankaa_kf/6_final.spef
foreach {instance level} $partitions {
  read_spef -path $instance $revision/$level/6_final.spef
}

# Constraints after the parasitics, as in sign-off, for the mean clock
# arrival of the port budgets
set ::clock_tree_built 1
read_sdc constraints/ankaa_kf.$mode.sdc
set_propagated_clock [all_clocks]

# Worst setup and hold, the worst paths of each, and a verdict line
set report $reports/flat_${mode}_$corner.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set out [open $report w]
puts $out "flat timing, mode $mode, corner $corner"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" $setup [sta::total_negative_slack -max]]
puts $out [format "hold WNS %.1f ps, TNS %.1f ps" $hold [sta::total_negative_slack -min]]
close $out
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 2 -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report

# Insertion delay and skew of the top's own registers and of each partition
if {$mode eq "func"} {
  source flow/clock_stats.tcl
  set out [open $reports/flat_clock_$corner.rpt w]
  puts $out "clock clk across the hierarchy at $corner"
  clock_stats clk [dict keys $partitions] $out
  close $out
}

if {$setup < 0 || $hold < 0} {
  puts "FLAT TIMING FAIL: $mode $corner setup $setup ps, hold $hold ps"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner setup $setup ps, hold $hold ps"
