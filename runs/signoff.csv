name,figure,value
l2trk,bench_bist_cycles,13465
l2trk,bench_busy_end_ns,324425
l2trk,bench_busy_start_ns,137214
l2trk,bench_channel_msps,50
l2trk,bench_samples_dropped,0
l2trk,cell_area_um2,243289
l2trk,core_area_um2,4.32125e+06
l2trk,die_area_um2,8.3266e+06
l2trk,excepted_endpoints,1292
l2trk,exceptions,14
l2trk,hold_slack_ns,0.099315
l2trk,max_delays_ns,31.45
l2trk,period_ns,6.45
l2trk,power_mw,99.065
l2trk,setup_slack_ns,0.343697
l2trk,synth_cells,6492
l2trk,timed_endpoints,13503
l2trk,wire_length_um,1.86865e+06
l2trk_bank,bench_bist_cycles,13465
l2trk_bank,bench_busy_end_ns,324425
l2trk_bank,bench_busy_start_ns,137214
l2trk_bank,bench_channel_msps,50
l2trk_bank,bench_samples_dropped,0
l2trk_bank,cell_area_um2,622417
l2trk_bank,core_area_um2,1.21916e+06
l2trk_bank,die_area_um2,1.2505e+06
l2trk_bank,excepted_endpoints,5862
l2trk_bank,exceptions,6
l2trk_bank,hold_slack_ns,0.093031
l2trk_bank,max_delays_ns,25
l2trk_bank,period_ns,6.45
l2trk_bank,power_mw,22.3176
l2trk_bank,setup_slack_ns,0.243864
l2trk_bank,synth_cells,32032
l2trk_bank,timed_endpoints,27220
l2trk_bank,wire_length_um,2.00803e+06
