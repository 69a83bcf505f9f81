name,figure,value
cls_engine,bench_full_load_from_ns,21662.9
cls_engine,bench_full_load_to_ns,25047.9
cls_engine,bench_latency_cycles,19
cls_engine,bench_lookup_mpps,2380.95
cls_engine,cell_area_um2,3842.85
cls_engine,core_area_um2,22343.3
cls_engine,die_area_um2,22534.5
cls_engine,excepted_endpoints,0
cls_engine,exceptions,3
cls_engine,hold_slack_ns,0.000944
cls_engine,period_ns,0.8
cls_engine,power_mw,70.0084
cls_engine,setup_slack_ns,0.001515
cls_engine,synth_cells,17862
cls_engine,timed_endpoints,24019
cls_engine,wire_length_um,408412
cls_engine_eco,bench_full_load_from_ns,21662.9
cls_engine_eco,bench_full_load_to_ns,25047.9
cls_engine_eco,bench_latency_cycles,19
cls_engine_eco,bench_lookup_mpps,2380.95
cls_engine_eco,cell_area_um2,3845.1
cls_engine_eco,core_area_um2,22343.3
cls_engine_eco,die_area_um2,22534.5
cls_engine_eco,excepted_endpoints,0
cls_engine_eco,exceptions,3
cls_engine_eco,hold_slack_ns,0.000944
cls_engine_eco,period_ns,0.8
cls_engine_eco,power_mw,70.0104
cls_engine_eco,setup_slack_ns,0.001471
cls_engine_eco,synth_cells,17724
cls_engine_eco,timed_endpoints,24027
cls_engine_eco,wire_length_um,408976
cls_top,bench_full_load_from_ns,21662.9
cls_top,bench_full_load_to_ns,25047.9
cls_top,bench_latency_cycles,19
cls_top,bench_lookup_mpps,2380.95
cls_top,cell_area_um2,1975.23
cls_top,core_area_um2,258403
cls_top,die_area_um2,260926
cls_top,excepted_endpoints,736
cls_top,exceptions,12
cls_top,hold_slack_ns,0.004822
cls_top,latency_spread_cycles,0
cls_top,max_delays_ns,0.8
cls_top,period_ns,0.8
cls_top,power_mw,583.243
cls_top,setup_slack_ns,-0.023023
cls_top,synth_cells,5441
cls_top,timed_endpoints,12989
cls_top,wire_length_um,547832
cls_top_eco,bench_full_load_from_ns,21662.9
cls_top_eco,bench_full_load_to_ns,25047.9
cls_top_eco,bench_latency_cycles,19
cls_top_eco,bench_lookup_mpps,2380.95
cls_top_eco,cell_area_um2,1975.23
cls_top_eco,core_area_um2,258403
cls_top_eco,die_area_um2,260926
cls_top_eco,excepted_endpoints,736
cls_top_eco,exceptions,12
cls_top_eco,hold_slack_ns,0.004822
cls_top_eco,latency_spread_cycles,0
cls_top_eco,max_delays_ns,0.8
cls_top_eco,period_ns,0.8
cls_top_eco,power_mw,583.275
cls_top_eco,setup_slack_ns,-0.017291
cls_top_eco,synth_cells,5441
cls_top_eco,timed_endpoints,12989
cls_top_eco,wire_length_um,547832
