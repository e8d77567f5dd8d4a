name,figure,value
weathervane_dmx,bench_decode_cycles,18369
weathervane_dmx,bench_ready_low_cycles,18432
weathervane_dmx,bench_row_cycles,244
weathervane_dmx,cell_area_um2,793679
weathervane_dmx,core_area_um2,7.80148e+06
weathervane_dmx,die_area_um2,8.02095e+06
weathervane_dmx,excepted_endpoints,4
weathervane_dmx,exceptions,9
weathervane_dmx,hold_slack_ns,0.118319
weathervane_dmx,max_delays_ns,49.259
weathervane_dmx,period_ns,9.259
weathervane_dmx,power_mw,181.116
weathervane_dmx,setup_slack_ns,0.094935
weathervane_dmx,synth_cells,73148
weathervane_dmx,timed_endpoints,47965
weathervane_dmx,wire_length_um,4.7612e+06
