name,figure,value
sge_merge,bench_busy_pairs_per_cycle,0.9718
sge_merge,bench_cycles,24873
sge_merge,bench_macs_per_tile,16
sge_merge,bench_utilization_pct,40.5
sge_merge,cell_area_um2,774.81
sge_merge,core_area_um2,4055.34
sge_merge,die_area_um2,4055.34
sge_merge,excepted_endpoints,0
sge_merge,exceptions,2
sge_merge,hold_slack_ns,0.01515
sge_merge,period_ns,0.8
sge_merge,power_mw,6.59526
sge_merge,setup_slack_ns,0.057814
sge_merge,synth_cells,3572
sge_merge,timed_endpoints,5478
sge_merge,wire_length_um,31171.9
sge_tile,bench_busy_pairs_per_cycle,0.9718
sge_tile,bench_cycles,24873
sge_tile,bench_macs_per_tile,16
sge_tile,bench_utilization_pct,40.5
sge_tile,cell_area_um2,2935.19
sge_tile,core_area_um2,16624.5
sge_tile,die_area_um2,16624.5
sge_tile,excepted_endpoints,0
sge_tile,exceptions,2
sge_tile,hold_slack_ns,0.015235
sge_tile,period_ns,0.8
sge_tile,power_mw,21.9327
sge_tile,setup_slack_ns,0.049934
sge_tile,synth_cells,13441
sge_tile,timed_endpoints,21048
sge_tile,wire_length_um,225548
sge_top,bench_busy_pairs_per_cycle,0.9718
sge_top,bench_cycles,24873
sge_top,bench_macs_per_tile,16
sge_top,bench_utilization_pct,40.5
sge_top,busy_throughput_vs_peak,0.9718
sge_top,cell_area_um2,5293.91
sge_top,core_area_um2,104022
sge_top,die_area_um2,104022
sge_top,excepted_endpoints,2488
sge_top,exceptions,12
sge_top,hold_slack_ns,0.015082
sge_top,max_delays_ns,10.8
sge_top,period_ns,0.8
sge_top,power_mw,124.716
sge_top,setup_slack_ns,0.023081
sge_top,synth_cells,21873
sge_top,timed_endpoints,40224
sge_top,wire_length_um,425320
sge_top_eco,bench_busy_pairs_per_cycle,0.9718
sge_top_eco,bench_cycles,24571
sge_top_eco,bench_macs_per_tile,16
sge_top_eco,bench_utilization_pct,40.5
sge_top_eco,busy_throughput_vs_peak,0.9718
sge_top_eco,cell_area_um2,6626
sge_top_eco,core_area_um2,104022
sge_top_eco,die_area_um2,104022
sge_top_eco,excepted_endpoints,1828
sge_top_eco,exceptions,12
sge_top_eco,hold_slack_ns,0.025246
sge_top_eco,max_delays_ns,10.889
sge_top_eco,period_ns,0.889
sge_top_eco,power_mw,115.155
sge_top_eco,setup_slack_ns,0.068188
sge_top_eco,synth_cells,22802
sge_top_eco,timed_endpoints,40189
sge_top_eco,wire_length_um,445463
