name,figure,value
ankaa_kf,bench_event_cycles,648
ankaa_kf,bench_latency_cycles,158
ankaa_kf,cell_area_um2,7763.97
ankaa_kf,core_area_um2,84986.5
ankaa_kf,die_area_um2,86306.1
ankaa_kf,excepted_endpoints,720
ankaa_kf,exceptions,22
ankaa_kf,hold_slack_ns,0.011354
ankaa_kf,max_delays_ns,0.693
ankaa_kf,period_ns,0.693
ankaa_kf,power_mw,696.505
ankaa_kf,setup_slack_ns,0.006268
ankaa_kf,synth_cells,36176
ankaa_kf,timed_endpoints,51116
ankaa_kf,wire_length_um,572868
ankaa_kf-final,bench_event_cycles,648
ankaa_kf-final,bench_latency_cycles,158
ankaa_kf-final,cell_area_um2,7722.59
ankaa_kf-final,core_area_um2,84986.5
ankaa_kf-final,die_area_um2,86306.1
ankaa_kf-final,excepted_endpoints,720
ankaa_kf-final,exceptions,22
ankaa_kf-final,hold_slack_ns,0.010439
ankaa_kf-final,max_delays_ns,0.693
ankaa_kf-final,period_ns,0.693
ankaa_kf-final,power_mw,688.952
ankaa_kf-final,setup_slack_ns,0.010968
ankaa_kf-final,synth_cells,37129
ankaa_kf-final,timed_endpoints,51180
ankaa_kf-final,wire_length_um,540722
kf_accum,bench_event_cycles,648
kf_accum,bench_latency_cycles,158
kf_accum,cell_area_um2,4116.3
kf_accum,core_area_um2,10431.1
kf_accum,die_area_um2,10947.1
kf_accum,excepted_endpoints,0
kf_accum,exceptions,2
kf_accum,hold_slack_ns,0.01229
kf_accum,period_ns,0.693
kf_accum,power_mw,164.917
kf_accum,setup_slack_ns,0.001335
kf_accum,synth_cells,21338
kf_accum,timed_endpoints,21698
kf_accum,wire_length_um,284239
kf_accum-final,bench_event_cycles,648
kf_accum-final,bench_latency_cycles,158
kf_accum-final,cell_area_um2,4264.69
kf_accum-final,core_area_um2,10431.1
kf_accum-final,die_area_um2,10947.1
kf_accum-final,excepted_endpoints,0
kf_accum-final,exceptions,2
kf_accum-final,hold_slack_ns,0.009647
kf_accum-final,period_ns,0.693
kf_accum-final,power_mw,163.332
kf_accum-final,setup_slack_ns,0.018341
kf_accum-final,synth_cells,22942
kf_accum-final,timed_endpoints,23396
kf_accum-final,wire_length_um,231987
kf_pairing,bench_event_cycles,648
kf_pairing,bench_latency_cycles,158
kf_pairing,cell_area_um2,8318.62
kf_pairing,core_area_um2,12875.3
kf_pairing,die_area_um2,13420.9
kf_pairing,excepted_endpoints,0
kf_pairing,exceptions,2
kf_pairing,hold_slack_ns,0.008284
kf_pairing,period_ns,0.693
kf_pairing,power_mw,4.68099
kf_pairing,setup_slack_ns,0.022644
kf_pairing,synth_cells,36842
kf_pairing,timed_endpoints,45658
kf_pairing,wire_length_um,256401
kf_pairing-final,bench_event_cycles,648
kf_pairing-final,bench_latency_cycles,158
kf_pairing-final,cell_area_um2,8318.62
kf_pairing-final,core_area_um2,12875.3
kf_pairing-final,die_area_um2,13420.9
kf_pairing-final,excepted_endpoints,0
kf_pairing-final,exceptions,2
kf_pairing-final,hold_slack_ns,0.008284
kf_pairing-final,period_ns,0.693
kf_pairing-final,power_mw,4.68099
kf_pairing-final,setup_slack_ns,0.022644
kf_pairing-final,synth_cells,36842
kf_pairing-final,timed_endpoints,45658
kf_pairing-final,wire_length_um,256401
