name,figure,value
bcd_slice,bench_hit_latency_cycles,7
bcd_slice,bench_hit_requests_per_port_cycle,1
bcd_slice,cell_area_um2,4857.11
bcd_slice,core_area_um2,15954.1
bcd_slice,die_area_um2,16507.3
bcd_slice,excepted_endpoints,0
bcd_slice,exceptions,2
bcd_slice,hold_slack_ns,0.007401
bcd_slice,period_ns,1
bcd_slice,power_mw,83.8644
bcd_slice,setup_slack_ns,0.016614
bcd_slice,synth_cells,27550
bcd_slice,timed_endpoints,19114
bcd_slice,wire_length_um,317093
