# ankaa_kf ECO edits on the routed database
#
# The routed top read +0.8 ps of setup at SS in the flow's own extraction,
# where the sign-off command read -4.0 ps on u_accum0/cfg_rdata[5] to
# u_regfile.response_data[5] (run R10). Timed on the sign-off command's own
# parasitics, the flow's timer reads the same -3.8 ps: the two extractions
# differ, and give the long wires from the partitions' read data into the
# register file about 7 ps more delay in sign-off. Setup repair on the
# routed top stopped at +3.4 ps on that path, with the cells already sized.

# 1. Useful skew for the read-data register's bits 4 and 5, the two within
# 10 ps of zero in sign-off: each flop's clock pin gets a buffer of its own
# (about 15 ps at SS). The register is read only by the APB slave's prdata,
# through a crossing bounded by set_max_delay -ignore_clock_latency, and by
# its own enable, so the later clock costs no other setup path; hold on the
# paths into it is repaired in step 2.
global_route -start_incremental
foreach bit {4 5} {
  set clock_pin [get_pins "u_regfile.response_data\[$bit\]\$_DFFE_PP_/CLK"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin \
    -buffer_name eco_skew_response_$bit -net_name eco_skew_response_$bit
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1

# 2. Setup repair again on the routed top, now to a margin of 10 ps on
# parasitics extracted for every net exactly, with hold to the level's
# margin; the changed nets are routed incrementally. The top's cells take
# 7,700 of the 27,800 um2 that the partitions leave free, so cell area is
# priced low (20 % of area for 1 % of the period).
eco_routed_timing $rules 10 $hold_margin 20
