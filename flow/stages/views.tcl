# Abstract views of a routed partition for the top: LEF once, and Liberty
# for the corner of this session alone, since a session with several
# corners gives every view the slow clock-to-output

set input $::env(RESULTS_DIR)/6_final.odb
source flow/common.tcl

# Constraints after the parasitics, as in sign-off
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The clock port's boundary driver would be counted into every arc of the
# timing model, although the top's own tree drives this pin
set_drive 0 [get_ports clk]

set views $results/views
file mkdir $views

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib.part
file rename -force $views/${design}_$corner.lib.part $views/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
