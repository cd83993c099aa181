name,figure,value
anatase_bcd,bench_hit_latency_cycles,8
anatase_bcd,bench_hit_requests_per_port_cycle,1
anatase_bcd,cell_area_um2,7888.76
anatase_bcd,core_area_um2,207618
anatase_bcd,die_area_um2,209854
anatase_bcd,excepted_endpoints,312
anatase_bcd,exceptions,22
anatase_bcd,hold_slack_ns,0.009692
anatase_bcd,max_delays_ns,1
anatase_bcd,period_ns,1
anatase_bcd,power_mw,706.86
anatase_bcd,setup_slack_ns,-0.045711
anatase_bcd,synth_cells,28017
anatase_bcd,timed_endpoints,40678
anatase_bcd,wire_length_um,1.318e+06
bcd_slice,bench_hit_latency_cycles,8
bcd_slice,bench_hit_requests_per_port_cycle,1
bcd_slice,cell_area_um2,4774.43
bcd_slice,core_area_um2,15954.1
bcd_slice,die_area_um2,16507.3
bcd_slice,excepted_endpoints,0
bcd_slice,exceptions,2
bcd_slice,hold_slack_ns,0.00901
bcd_slice,period_ns,1
bcd_slice,power_mw,84.3031
bcd_slice,setup_slack_ns,0.010364
bcd_slice,synth_cells,27968
bcd_slice,timed_endpoints,19530
bcd_slice,wire_length_um,335497
