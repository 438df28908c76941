name,figure,value
copper_dme,bench_row_cycles,199872
copper_dme,bench_tile_cycles,6246
copper_dme,cell_area_um2,1.90983e+06
copper_dme,core_area_um2,4.69341e+06
copper_dme,die_area_um2,4.78757e+06
copper_dme,excepted_endpoints,12
copper_dme,exceptions,8
copper_dme,hold_slack_ns,0.065077
copper_dme,max_delays_ns,23.4375
copper_dme,period_ns,7.8125
copper_dme,power_mw,102.855
copper_dme,setup_slack_ns,0.58435
copper_dme,synth_cells,70371
copper_dme,timed_endpoints,83304
copper_dme,wire_length_um,5.79988e+06
copper_dme_eco,bench_row_cycles,199872
copper_dme_eco,bench_tile_cycles,6246
copper_dme_eco,cell_area_um2,1.90983e+06
copper_dme_eco,core_area_um2,4.69341e+06
copper_dme_eco,die_area_um2,4.78757e+06
copper_dme_eco,excepted_endpoints,12
copper_dme_eco,exceptions,8
copper_dme_eco,hold_slack_ns,0.065077
copper_dme_eco,max_delays_ns,22.56
copper_dme_eco,period_ns,7.52
copper_dme_eco,power_mw,106.854
copper_dme_eco,setup_slack_ns,0.4381
copper_dme_eco,synth_cells,70371
copper_dme_eco,timed_endpoints,83304
copper_dme_eco,wire_length_um,5.79988e+06
