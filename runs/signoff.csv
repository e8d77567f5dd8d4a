name,figure,value
weathervane_dmx,bench_decode_cycles,18239
weathervane_dmx,bench_ready_low_cycles,18302
weathervane_dmx,bench_row_cycles,244
weathervane_dmx,cell_area_um2,945194
weathervane_dmx,core_area_um2,7.80148e+06
weathervane_dmx,die_area_um2,8.02095e+06
weathervane_dmx,excepted_endpoints,4
weathervane_dmx,exceptions,9
weathervane_dmx,hold_slack_ns,0.095377
weathervane_dmx,max_delays_ns,49.259
weathervane_dmx,period_ns,9.259
weathervane_dmx,power_mw,127.46
weathervane_dmx,setup_slack_ns,1.09577
weathervane_dmx,synth_cells,94611
weathervane_dmx,timed_endpoints,48115
weathervane_dmx,wire_length_um,5.07351e+06
weathervane_dmx_120,bench_decode_cycles,18239
weathervane_dmx_120,bench_ready_low_cycles,18302
weathervane_dmx_120,bench_row_cycles,244
weathervane_dmx_120,cell_area_um2,945194
weathervane_dmx_120,core_area_um2,7.80148e+06
weathervane_dmx_120,die_area_um2,8.02095e+06
weathervane_dmx_120,excepted_endpoints,4
weathervane_dmx_120,exceptions,9
weathervane_dmx_120,hold_slack_ns,0.095377
weathervane_dmx_120,max_delays_ns,48.333
weathervane_dmx_120,period_ns,8.333
weathervane_dmx_120,power_mw,141.732
weathervane_dmx_120,setup_slack_ns,0.288688
weathervane_dmx_120,synth_cells,94611
weathervane_dmx_120,timed_endpoints,48115
weathervane_dmx_120,wire_length_um,5.07351e+06
weathervane_dmx_compact,bench_decode_cycles,18239
weathervane_dmx_compact,bench_ready_low_cycles,18302
weathervane_dmx_compact,bench_row_cycles,244
weathervane_dmx_compact,cell_area_um2,952958
weathervane_dmx_compact,core_area_um2,6.39671e+06
weathervane_dmx_compact,die_area_um2,6.59559e+06
weathervane_dmx_compact,excepted_endpoints,4
weathervane_dmx_compact,exceptions,9
weathervane_dmx_compact,hold_slack_ns,0.060772
weathervane_dmx_compact,max_delays_ns,49.259
weathervane_dmx_compact,period_ns,9.259
weathervane_dmx_compact,power_mw,127.241
weathervane_dmx_compact,setup_slack_ns,1.27127
weathervane_dmx_compact,synth_cells,94611
weathervane_dmx_compact,timed_endpoints,48121
weathervane_dmx_compact,wire_length_um,5.01881e+06
weathervane_dmx_compact_120,bench_decode_cycles,18239
weathervane_dmx_compact_120,bench_ready_low_cycles,18302
weathervane_dmx_compact_120,bench_row_cycles,244
weathervane_dmx_compact_120,cell_area_um2,952958
weathervane_dmx_compact_120,core_area_um2,6.39671e+06
weathervane_dmx_compact_120,die_area_um2,6.59559e+06
weathervane_dmx_compact_120,excepted_endpoints,4
weathervane_dmx_compact_120,exceptions,9
weathervane_dmx_compact_120,hold_slack_ns,0.060772
weathervane_dmx_compact_120,max_delays_ns,48.333
weathervane_dmx_compact_120,period_ns,8.333
weathervane_dmx_compact_120,power_mw,141.489
weathervane_dmx_compact_120,setup_slack_ns,0.373269
weathervane_dmx_compact_120,synth_cells,94611
weathervane_dmx_compact_120,timed_endpoints,48121
weathervane_dmx_compact_120,wire_length_um,5.01881e+06
weathervane_dmx_eco,bench_decode_cycles,18239
weathervane_dmx_eco,bench_ready_low_cycles,18302
weathervane_dmx_eco,bench_row_cycles,244
weathervane_dmx_eco,cell_area_um2,939686
weathervane_dmx_eco,core_area_um2,7.80148e+06
weathervane_dmx_eco,die_area_um2,8.02095e+06
weathervane_dmx_eco,excepted_endpoints,4
weathervane_dmx_eco,exceptions,9
weathervane_dmx_eco,hold_slack_ns,0.085939
weathervane_dmx_eco,max_delays_ns,49.259
weathervane_dmx_eco,period_ns,9.259
weathervane_dmx_eco,power_mw,182.349
weathervane_dmx_eco,setup_slack_ns,1.25379
weathervane_dmx_eco,synth_cells,93206
weathervane_dmx_eco,timed_endpoints,48045
weathervane_dmx_eco,wire_length_um,4.98415e+06
weathervane_dmx_eco_120,bench_decode_cycles,18239
weathervane_dmx_eco_120,bench_ready_low_cycles,18302
weathervane_dmx_eco_120,bench_row_cycles,244
weathervane_dmx_eco_120,cell_area_um2,939686
weathervane_dmx_eco_120,core_area_um2,7.80148e+06
weathervane_dmx_eco_120,die_area_um2,8.02095e+06
weathervane_dmx_eco_120,excepted_endpoints,4
weathervane_dmx_eco_120,exceptions,9
weathervane_dmx_eco_120,hold_slack_ns,0.085939
weathervane_dmx_eco_120,max_delays_ns,48.333
weathervane_dmx_eco_120,period_ns,8.333
weathervane_dmx_eco_120,power_mw,202.721
weathervane_dmx_eco_120,setup_slack_ns,0.447169
weathervane_dmx_eco_120,synth_cells,93206
weathervane_dmx_eco_120,timed_endpoints,48045
weathervane_dmx_eco_120,wire_length_um,4.98415e+06
weathervane_dmx_metal,bench_decode_cycles,18239
weathervane_dmx_metal,bench_ready_low_cycles,18302
weathervane_dmx_metal,bench_row_cycles,244
weathervane_dmx_metal,cell_area_um2,939655
weathervane_dmx_metal,core_area_um2,7.80148e+06
weathervane_dmx_metal,die_area_um2,8.02095e+06
weathervane_dmx_metal,excepted_endpoints,4
weathervane_dmx_metal,exceptions,9
weathervane_dmx_metal,hold_slack_ns,0.09839
weathervane_dmx_metal,max_delays_ns,49.259
weathervane_dmx_metal,period_ns,9.259
weathervane_dmx_metal,power_mw,180.38
weathervane_dmx_metal,setup_slack_ns,1.24475
weathervane_dmx_metal,synth_cells,92489
weathervane_dmx_metal,timed_endpoints,48045
weathervane_dmx_metal,wire_length_um,4.96752e+06
weathervane_dmx_metal_120,bench_decode_cycles,18239
weathervane_dmx_metal_120,bench_ready_low_cycles,18302
weathervane_dmx_metal_120,bench_row_cycles,244
weathervane_dmx_metal_120,cell_area_um2,939655
weathervane_dmx_metal_120,core_area_um2,7.80148e+06
weathervane_dmx_metal_120,die_area_um2,8.02095e+06
weathervane_dmx_metal_120,excepted_endpoints,4
weathervane_dmx_metal_120,exceptions,9
weathervane_dmx_metal_120,hold_slack_ns,0.09839
weathervane_dmx_metal_120,max_delays_ns,48.333
weathervane_dmx_metal_120,period_ns,8.333
weathervane_dmx_metal_120,power_mw,200.533
weathervane_dmx_metal_120,setup_slack_ns,0.449746
weathervane_dmx_metal_120,synth_cells,92489
weathervane_dmx_metal_120,timed_endpoints,48045
weathervane_dmx_metal_120,wire_length_um,4.96752e+06
