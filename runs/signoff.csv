name,figure,value
carnarvon,bench_cycles,25714
carnarvon,bench_fill_cycles_per_line,2
carnarvon,bench_stream_end_ns,10474.4
carnarvon,bench_stream_start_ns,7914.4
carnarvon,cell_area_um2,11133.1
carnarvon,core_area_um2,115493
carnarvon,die_area_um2,117098
carnarvon,excepted_endpoints,2340
carnarvon,exceptions,32
carnarvon,hold_slack_ns,0.000865
carnarvon,max_delays_ns,1
carnarvon,period_ns,1.25
carnarvon,power_mw,133.126
carnarvon,setup_slack_ns,0.073278
carnarvon,synth_cells,57364
carnarvon,timed_endpoints,66303
carnarvon,wire_length_um,744699
lane,bench_cycles,25714
lane,bench_fill_cycles_per_line,2
lane,bench_stream_end_ns,10474.4
lane,bench_stream_start_ns,7914.4
lane,cell_area_um2,3066.83
lane,core_area_um2,4840.56
lane,die_area_um2,4996.86
lane,excepted_endpoints,188
lane,exceptions,13
lane,hold_slack_ns,0.005799
lane,max_delays_ns,1
lane,period_ns,1.25
lane,power_mw,2.55833
lane,setup_slack_ns,0.266047
lane,synth_cells,12507
lane,timed_endpoints,22792
lane,wire_length_um,93224.2
