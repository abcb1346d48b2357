name,figure,value
colyton_ldc,bench_conflict_free_throughput,0.9701
colyton_ldc,bench_sustained_throughput,0.8463
colyton_ldc,cell_area_um2,2.26483e+06
colyton_ldc,core_area_um2,5.84548e+06
colyton_ldc,die_area_um2,6.15007e+06
colyton_ldc,excepted_endpoints,2374
colyton_ldc,exceptions,20
colyton_ldc,hold_slack_ns,0.029898
colyton_ldc,max_delays_ns,66.4516
colyton_ldc,period_ns,6.4516
colyton_ldc,power_mw,130.063
colyton_ldc,setup_slack_ns,-0.003975
colyton_ldc,synth_cells,114400
colyton_ldc,timed_endpoints,79209
colyton_ldc,wire_length_um,9.12081e+06
