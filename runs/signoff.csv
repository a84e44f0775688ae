name,figure,value
hornero_rans,bench_hist_symbols_per_cycle,3.573
hornero_rans,bench_symbols_per_cycle,3.0672
hornero_rans,cell_area_um2,14807.9
hornero_rans,core_area_um2,32628.4
hornero_rans,die_area_um2,34222.2
hornero_rans,excepted_endpoints,0
hornero_rans,exceptions,1
hornero_rans,hold_slack_ns,0.007192
hornero_rans,period_ns,0.941
hornero_rans,power_mw,40.9633
hornero_rans,setup_slack_ns,0.012209
hornero_rans,synth_cells,93210
hornero_rans,timed_endpoints,77684
hornero_rans,wire_length_um,574032
