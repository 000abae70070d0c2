name,figure,value
l2trk,bench_bist_cycles,12946
l2trk,bench_busy_end_ns,324425
l2trk,bench_busy_start_ns,137214
l2trk,bench_channel_msps,50
l2trk,bench_samples_dropped,0
l2trk,cell_area_um2,241333
l2trk,core_area_um2,4.32125e+06
l2trk,die_area_um2,8.3266e+06
l2trk,excepted_endpoints,1220
l2trk,exceptions,14
l2trk,hold_slack_ns,0.098611
l2trk,max_delays_ns,31.45
l2trk,period_ns,6.45
l2trk,power_mw,105.448
l2trk,setup_slack_ns,0.26129
l2trk,synth_cells,6889
l2trk,timed_endpoints,13233
l2trk,wire_length_um,1.88259e+06
l2trk_bank,bench_bist_cycles,12946
l2trk_bank,bench_busy_end_ns,324425
l2trk_bank,bench_busy_start_ns,137214
l2trk_bank,bench_channel_msps,50
l2trk_bank,bench_samples_dropped,0
l2trk_bank,cell_area_um2,628031
l2trk_bank,core_area_um2,1.21916e+06
l2trk_bank,die_area_um2,1.2505e+06
l2trk_bank,excepted_endpoints,5846
l2trk_bank,exceptions,6
l2trk_bank,hold_slack_ns,0.0843
l2trk_bank,max_delays_ns,25
l2trk_bank,period_ns,6.45
l2trk_bank,power_mw,23.782
l2trk_bank,setup_slack_ns,0.15751
l2trk_bank,synth_cells,32932
l2trk_bank,timed_endpoints,27148
l2trk_bank,wire_length_um,2.05361e+06
