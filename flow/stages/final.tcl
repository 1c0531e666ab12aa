# Final database: fillers, the routed netlist, extracted parasitics, the
# report at the slow corner and the GDS

set input $::env(RESULTS_DIR)/6_eco.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Fillers close the rows; they carry only the supply rails. Each threshold
# voltage has its own, since a row's implant must not break.
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement
global_connect

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

set rules $::env(EXTRACTION_RULES)
extract_parasitics -ext_model_file $rules
write_spef $results/6_final.spef

# The report reads the written parasitics back, as the top and the flat
# timing do, since the session's own extraction read hold 30 to 50 ps worse
# than the same SPEF read back. The constraints follow the parasitics, as in
# sign-off, for the mean clock arrival of the port budgets.
read_spef $results/6_final.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set stage 6_final
set timed 1
source flow/report.tcl
report_clock_skew >> $reports/6_final.rpt

# GDS with the cells' layouts; the SRAM model has none
set gds_cells [lmap vt {L R SL} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
foreach block $blocks {
  lappend gds_cells $::env(VIEWS_DIR)/$block/6_final.gds
}
write_layout_gds $results/6_final.gds $platform/KLayout/asap7.lyt $gds_cells {fakeregfile.*}
