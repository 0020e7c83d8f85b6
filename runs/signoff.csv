name,figure,value
txs_preeq,bench_cycles,3182
txs_preeq,bench_latency_cycles,10
txs_preeq,bench_symbols_per_cycle,32
txs_preeq,cell_area_um2,3762.18
txs_preeq,core_area_um2,6600.22
txs_preeq,die_area_um2,7375.88
txs_preeq,excepted_endpoints,0
txs_preeq,exceptions,1
txs_preeq,hold_slack_ns,0.004504
txs_preeq,period_ns,1
txs_preeq,power_mw,26.4878
txs_preeq,setup_slack_ns,0.020353
txs_preeq,synth_cells,25896
txs_preeq,timed_endpoints,7593
txs_preeq,wire_length_um,96775.3
txs_shaper,bench_cycles,3182
txs_shaper,bench_latency_cycles,10
txs_shaper,bench_symbols_per_cycle,32
txs_shaper,cell_area_um2,4798.89
txs_shaper,core_area_um2,101423
txs_shaper,die_area_um2,102112
txs_shaper,excepted_endpoints,4
txs_shaper,exceptions,5
txs_shaper,hold_slack_ns,0.018821
txs_shaper,latency_spread_cycles,0
txs_shaper,max_delays_ns,0.5
txs_shaper,period_ns,1
txs_shaper,power_mw,242.956
txs_shaper,setup_slack_ns,0.007326
txs_shaper,synth_cells,21183
txs_shaper,timed_endpoints,28301
txs_shaper,wire_length_um,905085
