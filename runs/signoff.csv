name,figure,value
andover_tog,bench_cycles,7437
andover_tog,bench_egress_beats_per_cycle,0.972
andover_tog,bench_measure_end_ns,4270.9
andover_tog,bench_measure_start_ns,2050.9
andover_tog,bench_onebeat_tlps_per_cycle,0.533
andover_tog,bench_verdict_latency_cycles,15
andover_tog,cell_area_um2,13541.9
andover_tog,core_area_um2,316229
andover_tog,die_area_um2,318671
andover_tog,excepted_endpoints,454
andover_tog,exceptions,14
andover_tog,hold_slack_ns,0.000281
andover_tog,max_delays_ns,10.7407
andover_tog,period_ns,0.7407
andover_tog,power_mw,487.646
andover_tog,setup_slack_ns,0.024971
andover_tog,synth_cells,50247
andover_tog,timed_endpoints,93501
andover_tog,wire_length_um,2.41156e+06
tog_port,bench_cycles,7437
tog_port,bench_egress_beats_per_cycle,0.972
tog_port,bench_measure_end_ns,4270.9
tog_port,bench_measure_start_ns,2050.9
tog_port,bench_onebeat_tlps_per_cycle,0.533
tog_port,bench_verdict_latency_cycles,15
tog_port,cell_area_um2,20765.6
tog_port,core_area_um2,52039.4
tog_port,die_area_um2,52288.6
tog_port,excepted_endpoints,0
tog_port,exceptions,4
tog_port,hold_slack_ns,0.00118
tog_port,period_ns,0.7407
tog_port,power_mw,104.95
tog_port,setup_slack_ns,0.005393
tog_port,synth_cells,92708
tog_port,timed_endpoints,124572
tog_port,wire_length_um,1.08179e+06
