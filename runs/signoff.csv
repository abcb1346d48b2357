name,figure,value
colyton_ldc,bench_conflict_free_throughput,0.9701
colyton_ldc,bench_sustained_throughput,0.8463
colyton_ldc,cell_area_um2,2.25297e+06
colyton_ldc,core_area_um2,5.99001e+06
colyton_ldc,die_area_um2,6.29833e+06
colyton_ldc,excepted_endpoints,2374
colyton_ldc,exceptions,20
colyton_ldc,hold_slack_ns,0.049985
colyton_ldc,max_delays_ns,66.4516
colyton_ldc,period_ns,6.4516
colyton_ldc,power_mw,134.392
colyton_ldc,setup_slack_ns,0.105889
colyton_ldc,synth_cells,114831
colyton_ldc,timed_endpoints,79374
colyton_ldc,wire_length_um,9.0708e+06
colyton_ldc_rev2,bench_conflict_free_throughput,0.9701
colyton_ldc_rev2,bench_sustained_throughput,0.8463
colyton_ldc_rev2,cell_area_um2,2.25526e+06
colyton_ldc_rev2,core_area_um2,5.61343e+06
colyton_ldc_rev2,die_area_um2,5.91443e+06
colyton_ldc_rev2,excepted_endpoints,2374
colyton_ldc_rev2,exceptions,20
colyton_ldc_rev2,hold_slack_ns,0.055543
colyton_ldc_rev2,max_delays_ns,66.4516
colyton_ldc_rev2,period_ns,6.4516
colyton_ldc_rev2,power_mw,131.648
colyton_ldc_rev2,setup_slack_ns,0.102406
colyton_ldc_rev2,synth_cells,114831
colyton_ldc_rev2,timed_endpoints,79374
colyton_ldc_rev2,wire_length_um,8.87386e+06
