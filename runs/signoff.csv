name,figure,value
lnu,bench_row_cycles,1024
lnu,bench_row_cycles_512,81
lnu,bench_row_latency,1197
lnu,cell_area_um2,10402.4
lnu,core_area_um2,368816
lnu,die_area_um2,369268
lnu,excepted_endpoints,12
lnu,exceptions,12
lnu,hold_slack_ns,0.007197
lnu,max_delays_ns,1.111
lnu,period_ns,1.111
lnu,power_mw,702.676
lnu,setup_slack_ns,0.014009
lnu,synth_cells,53066
lnu,timed_endpoints,56314
lnu,wire_length_um,805584
lnu_lane,bench_row_cycles,1024
lnu_lane,bench_row_cycles_512,81
lnu_lane,bench_row_latency,1197
lnu_lane,cell_area_um2,15210.9
lnu_lane,core_area_um2,41937.9
lnu_lane,die_area_um2,42042.9
lnu_lane,excepted_endpoints,0
lnu_lane,exceptions,4
lnu_lane,hold_slack_ns,0.009864
lnu_lane,period_ns,1.111
lnu_lane,power_mw,85.6429
lnu_lane,setup_slack_ns,0.03009
lnu_lane,synth_cells,105833
lnu_lane,timed_endpoints,46982
lnu_lane,wire_length_um,694818
