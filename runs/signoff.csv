name,figure,value
wiu,bench_issue_rate,1.181
wiu,bench_latency_cycles,7
wiu,cell_area_um2,3556.76
wiu,core_area_um2,176807
wiu,die_area_um2,177930
wiu,excepted_endpoints,308
wiu,exceptions,8
wiu,hold_slack_ns,0.003762
wiu,max_delays_ns,0.851
wiu,period_ns,0.851
wiu,power_mw,1391.64
wiu,setup_slack_ns,0.023337
wiu,synth_cells,15038
wiu,timed_endpoints,34436
wiu,wire_length_um,225878
wiu_quad,bench_issue_rate,1.181
wiu_quad,bench_latency_cycles,7
wiu_quad,cell_area_um2,14657.2
wiu_quad,core_area_um2,36130.4
wiu_quad,die_area_um2,37791.4
wiu_quad,excepted_endpoints,0
wiu_quad,exceptions,2
wiu_quad,hold_slack_ns,0.005951
wiu_quad,period_ns,0.851
wiu_quad,power_mw,328.63
wiu_quad,setup_slack_ns,0.02373
wiu_quad,synth_cells,72762
wiu_quad,timed_endpoints,82044
wiu_quad,wire_length_um,1.04015e+06
