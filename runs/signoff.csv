name,figure,value
fuling_tcc,bench_busy_from_ns,988444
fuling_tcc,bench_busy_to_ns,996361
fuling_tcc,bench_idle_from_ns,997730
fuling_tcc,bench_idle_to_ns,1.00073e+06
fuling_tcc,bench_short_groups_tile_cycles,1626
fuling_tcc,bench_tile_cycles,1320
fuling_tcc,bench_tile_cycles_after_bad_header,1320
fuling_tcc,bench_tile_cycles_after_join,1320
fuling_tcc,bench_tile_cycles_after_loss,1320
fuling_tcc,bench_tile_cycles_after_second_join,1320
fuling_tcc,bench_tile_cycles_after_third_loss,1320
fuling_tcc,bench_tile_cycles_after_two_losses,1320
fuling_tcc,bench_wideband_tile_cycles,1491
fuling_tcc,cell_area_um2,8735.42
fuling_tcc,core_area_um2,132334
fuling_tcc,die_area_um2,133997
fuling_tcc,excepted_endpoints,498
fuling_tcc,exceptions,26
fuling_tcc,hold_slack_ns,0.004911
fuling_tcc,max_delays_ns,11
fuling_tcc,period_ns,1
fuling_tcc,power_mw,158.522
fuling_tcc,setup_slack_ns,0.005246
fuling_tcc,synth_cells,47240
fuling_tcc,timed_endpoints,36106
fuling_tcc,wire_length_um,542062
tcc_part,bench_busy_from_ns,988444
tcc_part,bench_busy_to_ns,996361
tcc_part,bench_idle_from_ns,997730
tcc_part,bench_idle_to_ns,1.00073e+06
tcc_part,bench_short_groups_tile_cycles,1626
tcc_part,bench_tile_cycles,1320
tcc_part,bench_wideband_tile_cycles,1491
tcc_part,cell_area_um2,4644.59
tcc_part,core_area_um2,23397.4
tcc_part,die_area_um2,24065.7
tcc_part,excepted_endpoints,0
tcc_part,exceptions,4
tcc_part,hold_slack_ns,0.005562
tcc_part,period_ns,1
tcc_part,power_mw,31.9874
tcc_part,setup_slack_ns,0.012243
tcc_part,synth_cells,31864
tcc_part,timed_endpoints,13545
tcc_part,wire_length_um,202913
