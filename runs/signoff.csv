name,figure,value
l2trk,bench_bist_cycles,13465
l2trk,bench_busy_end_ns,324425
l2trk,bench_busy_start_ns,137214
l2trk,bench_channel_msps,50
l2trk,bench_samples_dropped,0
l2trk,cell_area_um2,244910
l2trk,core_area_um2,4.32125e+06
l2trk,die_area_um2,8.3266e+06
l2trk,excepted_endpoints,1284
l2trk,exceptions,14
l2trk,hold_slack_ns,0.085927
l2trk,max_delays_ns,31.45
l2trk,period_ns,6.45
l2trk,power_mw,99.2157
l2trk,setup_slack_ns,0.299568
l2trk,synth_cells,6784
l2trk,timed_endpoints,13479
l2trk,wire_length_um,1.89417e+06
l2trk-eco,bench_bist_cycles,13465
l2trk-eco,bench_busy_end_ns,324425
l2trk-eco,bench_busy_start_ns,137214
l2trk-eco,bench_channel_msps,50
l2trk-eco,bench_samples_dropped,0
l2trk-eco,cell_area_um2,244910
l2trk-eco,core_area_um2,4.32125e+06
l2trk-eco,die_area_um2,8.3266e+06
l2trk-eco,excepted_endpoints,1284
l2trk-eco,exceptions,14
l2trk-eco,hold_slack_ns,0.085927
l2trk-eco,max_delays_ns,31.45
l2trk-eco,period_ns,6.45
l2trk-eco,power_mw,99.2159
l2trk-eco,setup_slack_ns,0.299515
l2trk-eco,synth_cells,6774
l2trk-eco,timed_endpoints,13479
l2trk-eco,wire_length_um,1.8945e+06
l2trk_bank,bench_bist_cycles,13465
l2trk_bank,bench_busy_end_ns,324425
l2trk_bank,bench_busy_start_ns,137214
l2trk_bank,bench_channel_msps,50
l2trk_bank,bench_samples_dropped,0
l2trk_bank,cell_area_um2,629597
l2trk_bank,core_area_um2,1.21916e+06
l2trk_bank,die_area_um2,1.2505e+06
l2trk_bank,excepted_endpoints,5862
l2trk_bank,exceptions,6
l2trk_bank,hold_slack_ns,0.11458
l2trk_bank,max_delays_ns,25
l2trk_bank,period_ns,6.45
l2trk_bank,power_mw,22.4019
l2trk_bank,setup_slack_ns,0.202295
l2trk_bank,synth_cells,32598
l2trk_bank,timed_endpoints,27220
l2trk_bank,wire_length_um,2.08215e+06
