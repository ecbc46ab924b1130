name,figure,value
tcc_part,bench_busy_from_ns,988444
tcc_part,bench_busy_to_ns,996361
tcc_part,bench_idle_from_ns,997720
tcc_part,bench_idle_to_ns,1.00072e+06
tcc_part,bench_short_groups_tile_cycles,1626
tcc_part,bench_tile_cycles,1320
tcc_part,bench_wideband_tile_cycles,1491
tcc_part,cell_area_um2,4614.64
tcc_part,core_area_um2,23325.7
tcc_part,die_area_um2,23999
tcc_part,excepted_endpoints,0
tcc_part,exceptions,4
tcc_part,hold_slack_ns,-0.004075
tcc_part,period_ns,1
tcc_part,power_mw,31.9895
tcc_part,setup_slack_ns,0.032293
tcc_part,synth_cells,31864
tcc_part,timed_endpoints,13542
tcc_part,wire_length_um,202804
