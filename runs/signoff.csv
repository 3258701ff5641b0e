name,figure,value
kv_page_gather,bench_cycles,13273
kv_page_gather,bench_drift_egress_beats_per_cycle,0.9991
kv_page_gather,bench_drift_ingress_beats_per_cycle,1
kv_page_gather,bench_egress_beats_per_cycle,1
kv_page_gather,bench_ingress_beats_per_cycle,1
kv_page_gather,bench_latency_cycles,7
kv_page_gather,bench_stored_page_beats_per_cycle,1
kv_page_gather,bench_traffic_end_ns,13046.5
kv_page_gather,bench_traffic_start_ns,240.5
kv_page_gather,cell_area_um2,11852.2
kv_page_gather,core_area_um2,41262.6
kv_page_gather,die_area_um2,43147.5
kv_page_gather,die_aspect_ratio,2
kv_page_gather,excepted_endpoints,254
kv_page_gather,exceptions,13
kv_page_gather,hold_slack_ns,0.004779
kv_page_gather,max_delays_ns,24.44
kv_page_gather,period_ns,1
kv_page_gather,power_mw,112.468
kv_page_gather,setup_slack_ns,0.054147
kv_page_gather,synth_cells,66506
kv_page_gather,timed_endpoints,49196
kv_page_gather,wire_length_um,1.0649e+06
