name,figure,value
ppe_tile,bench_cycles,5391
ppe_tile,bench_headers_per_cycle,1
ppe_tile,bench_workload_end_ns,4794
ppe_tile,bench_workload_start_ns,2124
ppe_tile,cell_area_um2,4690.62
ppe_tile,core_area_um2,12584.5
ppe_tile,die_area_um2,12587.4
ppe_tile,excepted_endpoints,0
ppe_tile,exceptions,1
ppe_tile,hold_slack_ns,0.006247
ppe_tile,period_ns,0.889
ppe_tile,power_mw,27.0785
ppe_tile,setup_slack_ns,0.022655
ppe_tile,synth_cells,21385
ppe_tile,timed_endpoints,42380
ppe_tile,wire_length_um,177381
