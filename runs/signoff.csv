name,figure,value
dhe,bench_cycles,32600
dhe,bench_header_cycles,1573
dhe,bench_header_cycles_512,1566
dhe,bench_steady_from_ns,260.8
dhe,bench_steady_to_ns,34396.5
dhe,bench_tokens_per_cycle,1
dhe,bench_tokens_per_cycle_512,0.3659
dhe,cell_area_um2,16018.4
dhe,core_area_um2,56632
dhe,die_area_um2,58893.1
dhe,excepted_endpoints,3980
dhe,exceptions,11
dhe,hold_slack_ns,0.007966
dhe,max_delays_ns,31.176
dhe,multicycles,31
dhe,period_ns,1.176
dhe,power_mw,56.8064
dhe,setup_slack_ns,0.110188
dhe,synth_cells,90285
dhe,timed_endpoints,174009
dhe,wire_length_um,859962
dhe-eco,bench_cycles,32600
dhe-eco,bench_header_cycles,1573
dhe-eco,bench_header_cycles_512,1566
dhe-eco,bench_steady_from_ns,260.8
dhe-eco,bench_steady_to_ns,34396.5
dhe-eco,bench_tokens_per_cycle,1
dhe-eco,bench_tokens_per_cycle_512,0.3659
dhe-eco,cell_area_um2,16117.2
dhe-eco,core_area_um2,56632
dhe-eco,die_area_um2,58893.1
dhe-eco,excepted_endpoints,3984
dhe-eco,exceptions,11
dhe-eco,hold_slack_ns,0.007278
dhe-eco,max_delays_ns,31.176
dhe-eco,multicycles,31
dhe-eco,period_ns,1.176
dhe-eco,power_mw,56.8934
dhe-eco,setup_slack_ns,0.05244
dhe-eco,synth_cells,90235
dhe-eco,timed_endpoints,174017
dhe-eco,wire_length_um,881812
