name,figure,value
dmp,bench_llrs_per_cycle,24
dmp,bench_loop_latency_cycles,9
dmp,cell_area_um2,12232.5
dmp,core_area_um2,51697.2
dmp,die_area_um2,52711.9
dmp,excepted_endpoints,0
dmp,exceptions,2
dmp,hold_slack_ns,0.004512
dmp,period_ns,1
dmp,power_mw,125.978
dmp,setup_slack_ns,0.00108
dmp,synth_cells,77571
dmp,timed_endpoints,46994
dmp,wire_length_um,621315
