name,figure,value
cls_top,bench_full_load_from_ns,21662.9
cls_top,bench_full_load_to_ns,25047.9
cls_top,bench_latency_cycles,19
cls_top,bench_lookup_mpps,2380.95
cls_top,cell_area_um2,1895.23
cls_top,core_area_um2,281401
cls_top,die_area_um2,284021
cls_top,excepted_endpoints,736
cls_top,exceptions,12
cls_top,hold_slack_ns,-0.023492
cls_top,latency_spread_cycles,0
cls_top,max_delays_ns,0.8
cls_top,period_ns,0.8
cls_top,setup_slack_ns,-0.215318
cls_top,synth_cells,5391
cls_top,timed_endpoints,12953
cls_top,wire_length_um,555178
