name,figure,value
hagfish_stw,bench_cycles,13472
hagfish_stw,bench_fetch_bound,32
hagfish_stw,bench_fetches_per_latency,31
hagfish_stw,bench_hit_lookup_cycles,18
hagfish_stw,bench_hit_step_cycles,9
hagfish_stw,bench_lookups_per_kcycle,1000
hagfish_stw,bench_steady_end_ns,10268
hagfish_stw,bench_steady_start_ns,8268
hagfish_stw,cell_area_um2,7077.82
hagfish_stw,core_area_um2,180524
hagfish_stw,die_area_um2,180954
hagfish_stw,excepted_endpoints,330
hagfish_stw,exceptions,13
hagfish_stw,hold_slack_ns,-0.015806
hagfish_stw,max_delays_ns,1
hagfish_stw,period_ns,1
hagfish_stw,power_mw,362.111
hagfish_stw,setup_slack_ns,0.003636
hagfish_stw,synth_cells,33142
hagfish_stw,timed_endpoints,44136
stw_walker,bench_cycles,13472
stw_walker,bench_fetch_bound,32
stw_walker,bench_fetches_per_latency,29
stw_walker,bench_fetches_per_latency_tenths,295
stw_walker,bench_hit_lookup_cycles,18
stw_walker,bench_hit_step_cycles,9
stw_walker,bench_lookups_per_kcycle,1000
stw_walker,bench_steady_end_ns,10268
stw_walker,bench_steady_start_ns,8268
stw_walker,cell_area_um2,9585.21
stw_walker,core_area_um2,29549.8
stw_walker,die_area_um2,29965.9
stw_walker,excepted_endpoints,8
stw_walker,exceptions,3
stw_walker,hold_slack_ns,0.003153
stw_walker,period_ns,1
stw_walker,power_mw,87.5207
stw_walker,setup_slack_ns,-0.00073
stw_walker,synth_cells,43372
stw_walker,timed_endpoints,59076
stw_walker,wire_length_um,439646
