name,figure,value
amo,bench_cas2_interval_cycles,5
amo,bench_masked_interval_cycles,2
amo,cell_area_um2,13255
amo,core_area_um2,31600.1
amo,die_area_um2,33197.6
amo,excepted_endpoints,1064
amo,exceptions,18
amo,hold_slack_ns,0.00715
amo,max_delays_ns,11.111
amo,period_ns,1.111
amo,power_mw,129.822
amo,setup_slack_ns,0.023144
amo,synth_cells,72679
amo,timed_endpoints,73784
amo,wire_length_um,824297
amo-eco,bench_cas2_interval_cycles,5
amo-eco,bench_masked_interval_cycles,2
amo-eco,cell_area_um2,13600.3
amo-eco,core_area_um2,31600.1
amo-eco,die_area_um2,33197.6
amo-eco,excepted_endpoints,1064
amo-eco,exceptions,18
amo-eco,hold_slack_ns,0.005782
amo-eco,max_delays_ns,11.111
amo-eco,period_ns,1.111
amo-eco,power_mw,163.148
amo-eco,setup_slack_ns,0.017999
amo-eco,synth_cells,70870
amo-eco,timed_endpoints,71506
amo-eco,wire_length_um,798728
