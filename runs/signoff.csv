name,figure,value
savannah_ser,bench_cycles,3390
savannah_ser,bench_egress_threads_per_cycle,7.968
savannah_ser,bench_flush_latency_cycles,11
savannah_ser,bench_ingress_threads_per_cycle,7.997
savannah_ser,bench_workload_steady_from_ns,139.5
savannah_ser,bench_workload_steady_to_ns,3118.5
savannah_ser,cell_area_um2,9610.63
savannah_ser,core_area_um2,19289.3
savannah_ser,die_area_um2,19906.4
savannah_ser,excepted_endpoints,368
savannah_ser,exceptions,5
savannah_ser,hold_slack_ns,0.001553
savannah_ser,max_delays_ns,1
savannah_ser,period_ns,1
savannah_ser,power_mw,114.501
savannah_ser,setup_slack_ns,-0.011914
savannah_ser,synth_cells,57909
savannah_ser,timed_endpoints,41734
savannah_ser,wire_length_um,620351
