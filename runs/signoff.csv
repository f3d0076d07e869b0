name,figure,value
euphorbia_hiz,bench_cycles,49815
euphorbia_hiz,bench_dispatch_per_cycle,1
euphorbia_hiz,bench_multibin_dispatch_per_cycle,1
euphorbia_hiz,bench_one_cell_cells_per_cycle,1
euphorbia_hiz,bench_one_cell_records_per_cycle,1
euphorbia_hiz,bench_power_end_ns,12091.9
euphorbia_hiz,bench_power_start_ns,11911.3
euphorbia_hiz,bench_tests_per_cycle,512
euphorbia_hiz,bench_tile_missing_records_per_cycle,1
euphorbia_hiz,bench_two_cell_records_per_cycle,0.5
euphorbia_hiz,bench_two_cell_tile_cells_per_cycle,1
euphorbia_hiz,cell_area_um2,3967.83
euphorbia_hiz,core_area_um2,150320
euphorbia_hiz,die_area_um2,150746
euphorbia_hiz,excepted_endpoints,12728
euphorbia_hiz,exceptions,29
euphorbia_hiz,hold_slack_ns,0.008326
euphorbia_hiz,max_delays_ns,11.428
euphorbia_hiz,period_ns,0.714
euphorbia_hiz,power_mw,138.288
euphorbia_hiz,setup_slack_ns,0.023838
euphorbia_hiz,synth_cells,15847
euphorbia_hiz,timed_endpoints,33616
euphorbia_hiz,wire_length_um,450515
euphorbia_hiz_eco1,bench_cycles,49815
euphorbia_hiz_eco1,bench_dispatch_per_cycle,1
euphorbia_hiz_eco1,bench_multibin_dispatch_per_cycle,1
euphorbia_hiz_eco1,bench_one_cell_cells_per_cycle,1
euphorbia_hiz_eco1,bench_one_cell_records_per_cycle,1
euphorbia_hiz_eco1,bench_power_end_ns,12091.9
euphorbia_hiz_eco1,bench_power_start_ns,11911.3
euphorbia_hiz_eco1,bench_tests_per_cycle,512
euphorbia_hiz_eco1,bench_tile_missing_records_per_cycle,1
euphorbia_hiz_eco1,bench_two_cell_records_per_cycle,0.5
euphorbia_hiz_eco1,bench_two_cell_tile_cells_per_cycle,1
euphorbia_hiz_eco1,cell_area_um2,3968.36
euphorbia_hiz_eco1,core_area_um2,150320
euphorbia_hiz_eco1,die_area_um2,150746
euphorbia_hiz_eco1,excepted_endpoints,12728
euphorbia_hiz_eco1,exceptions,29
euphorbia_hiz_eco1,hold_slack_ns,0.008064
euphorbia_hiz_eco1,max_delays_ns,11.428
euphorbia_hiz_eco1,period_ns,0.714
euphorbia_hiz_eco1,power_mw,138.291
euphorbia_hiz_eco1,setup_slack_ns,0.024993
euphorbia_hiz_eco1,synth_cells,15858
euphorbia_hiz_eco1,timed_endpoints,33622
euphorbia_hiz_eco1,wire_length_um,450594
hiz_tile,bench_cycles,49815
hiz_tile,bench_dispatch_per_cycle,1
hiz_tile,bench_multibin_dispatch_per_cycle,1
hiz_tile,bench_one_cell_cells_per_cycle,1
hiz_tile,bench_one_cell_records_per_cycle,1
hiz_tile,bench_power_end_ns,12091.9
hiz_tile,bench_power_start_ns,11911.3
hiz_tile,bench_tests_per_cycle,512
hiz_tile,bench_tile_missing_records_per_cycle,1
hiz_tile,bench_two_cell_records_per_cycle,0.5
hiz_tile,bench_two_cell_tile_cells_per_cycle,1
hiz_tile,cell_area_um2,6726.93
hiz_tile,core_area_um2,9958.43
hiz_tile,die_area_um2,10175.1
hiz_tile,excepted_endpoints,16192
hiz_tile,exceptions,13
hiz_tile,hold_slack_ns,0.008029
hiz_tile,max_delays_ns,1.428
hiz_tile,period_ns,0.714
hiz_tile,power_mw,8.62321
hiz_tile,setup_slack_ns,0.010194
hiz_tile,synth_cells,37500
hiz_tile,timed_endpoints,36059
hiz_tile,wire_length_um,207004
