name,figure,value
wiu,bench_issue_rate,1.181
wiu,bench_latency_cycles,7
wiu,cell_area_um2,3547.88
wiu,core_area_um2,176807
wiu,die_area_um2,177930
wiu,excepted_endpoints,308
wiu,exceptions,8
wiu,hold_slack_ns,0.007338
wiu,max_delays_ns,0.851
wiu,period_ns,0.851
wiu,power_mw,531.721
wiu,setup_slack_ns,0.013489
wiu,synth_cells,15041
wiu,timed_endpoints,34470
wiu,wire_length_um,231653
wiu5,bench_issue_rate,1.564
wiu5,bench_latency_cycles,7
wiu5,cell_area_um2,3722.71
wiu5,core_area_um2,191652
wiu5,die_area_um2,192821
wiu5,excepted_endpoints,308
wiu5,exceptions,8
wiu5,hold_slack_ns,0.003033
wiu5,max_delays_ns,0.851
wiu5,period_ns,0.851
wiu5,power_mw,611.054
wiu5,setup_slack_ns,0.066831
wiu5,synth_cells,16037
wiu5,timed_endpoints,34474
wiu5,wire_length_um,238423
wiu5_quad,bench_issue_rate,1.564
wiu5_quad,bench_latency_cycles,7
wiu5_quad,cell_area_um2,17555.2
wiu5_quad,core_area_um2,39489.6
wiu5_quad,die_area_um2,41225.2
wiu5_quad,excepted_endpoints,0
wiu5_quad,exceptions,2
wiu5_quad,hold_slack_ns,0.008315
wiu5_quad,period_ns,0.851
wiu5_quad,power_mw,142.156
wiu5_quad,setup_slack_ns,0.020275
wiu5_quad,synth_cells,88331
wiu5_quad,timed_endpoints,92016
wiu5_quad,wire_length_um,1.31063e+06
wiu_eco,bench_issue_rate,1.181
wiu_eco,bench_latency_cycles,7
wiu_eco,cell_area_um2,3555.55
wiu_eco,core_area_um2,176807
wiu_eco,die_area_um2,177930
wiu_eco,excepted_endpoints,308
wiu_eco,exceptions,8
wiu_eco,hold_slack_ns,0.008205
wiu_eco,max_delays_ns,0.851
wiu_eco,period_ns,0.851
wiu_eco,power_mw,531.726
wiu_eco,setup_slack_ns,0.013839
wiu_eco,synth_cells,15104
wiu_eco,timed_endpoints,34474
wiu_eco,wire_length_um,233304
wiu_quad,bench_issue_rate,1.181
wiu_quad,bench_latency_cycles,7
wiu_quad,cell_area_um2,14682
wiu_quad,core_area_um2,36130.4
wiu_quad,die_area_um2,37791.4
wiu_quad,excepted_endpoints,0
wiu_quad,exceptions,2
wiu_quad,hold_slack_ns,0.006583
wiu_quad,period_ns,0.851
wiu_quad,power_mw,123.724
wiu_quad,setup_slack_ns,0.019831
wiu_quad,synth_cells,73822
wiu_quad,timed_endpoints,82188
wiu_quad,wire_length_um,1.03837e+06
