name,figure,value
aft_slice,bench_decision_latency_max_cycles,8
aft_slice,bench_single_slice_completions_per_cycle,1
aft_slice,bench_single_slice_requests_per_cycle,1
aft_slice,bench_sustained_completions_per_cycle,2
aft_slice,bench_sustained_requests_per_cycle,2
aft_slice,cell_area_um2,9080.06
aft_slice,core_area_um2,20906.2
aft_slice,die_area_um2,21353.9
aft_slice,excepted_endpoints,0
aft_slice,exceptions,2
aft_slice,hold_slack_ns,0.007997
aft_slice,period_ns,1.25
aft_slice,power_mw,56.7371
aft_slice,setup_slack_ns,0.010794
aft_slice,synth_cells,63793
aft_slice,timed_endpoints,34276
aft_slice,wire_length_um,657023
aft_top,bench_decision_latency_max_cycles,8
aft_top,bench_single_slice_completions_per_cycle,1
aft_top,bench_single_slice_requests_per_cycle,1
aft_top,bench_sustained_completions_per_cycle,2
aft_top,bench_sustained_requests_per_cycle,2
aft_top,cell_area_um2,6452.61
aft_top,core_area_um2,127502
aft_top,die_area_um2,129144
aft_top,excepted_endpoints,236
aft_top,exceptions,12
aft_top,hold_slack_ns,0.009729
aft_top,max_delays_ns,1
aft_top,period_ns,1.25
aft_top,power_mw,245.659
aft_top,setup_slack_ns,0.003545
aft_top,synth_cells,43256
aft_top,timed_endpoints,25476
aft_top,wire_length_um,506436
