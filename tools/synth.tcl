# Synthesis of one level with gatesyn, driven by the make include

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file sets the units, and the macros' views come last.
foreach lib [concat $::env(SYNTH_LIBERTY) $::env(SYNTH_MACRO_LIBERTY)] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}

# The modules that the level's placement guides hold are kept, so that their
# cells carry the module's path in the flat netlist. Only these: the
# constraints name cells of flattened modules in their flat form.
if {[info exists ::env(SYNTH_KEEP)] && [llength $::env(SYNTH_KEEP)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_SOURCES)

# Registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results
report_results > $reports/results.rpt
report_cell_usage > $reports/cells.rpt
report_checks -path_count 20 > $reports/checks.rpt
report_estimate -path_count 20 > $reports/estimate.rpt
write_netlist -flat -paths $netlist
