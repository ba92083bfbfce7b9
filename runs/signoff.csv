name,figure,value
capricorn_fbc,bench_throughput_mpix_s,1200.1
capricorn_fbc,bench_workload_end_ns,15448.8
capricorn_fbc,bench_workload_start_ns,3453.4
capricorn_fbc,cell_area_um2,9066.3
capricorn_fbc,core_area_um2,40733.6
capricorn_fbc,die_area_um2,41808.4
capricorn_fbc,excepted_endpoints,14735
capricorn_fbc,exceptions,62
capricorn_fbc,hold_slack_ns,0.014502
capricorn_fbc,max_delays_ns,15.509
capricorn_fbc,period_ns,1.176
capricorn_fbc,power_mw,47.8886
capricorn_fbc,setup_slack_ns,0.117643
capricorn_fbc,synth_cells,48721
capricorn_fbc,timed_endpoints,80805
capricorn_fbc,wire_length_um,637248
capricorn_fbc_compact,bench_throughput_mpix_s,1200.1
capricorn_fbc_compact,bench_workload_end_ns,15448.8
capricorn_fbc_compact,bench_workload_start_ns,3453.4
capricorn_fbc_compact,cell_area_um2,9157.9
capricorn_fbc_compact,core_area_um2,35055.7
capricorn_fbc_compact,die_area_um2,36053.3
capricorn_fbc_compact,excepted_endpoints,14735
capricorn_fbc_compact,exceptions,62
capricorn_fbc_compact,hold_slack_ns,0.014529
capricorn_fbc_compact,max_delays_ns,15.509
capricorn_fbc_compact,period_ns,1.176
capricorn_fbc_compact,power_mw,48.2096
capricorn_fbc_compact,setup_slack_ns,0.076197
capricorn_fbc_compact,synth_cells,48721
capricorn_fbc_compact,timed_endpoints,80742
capricorn_fbc_compact,wire_length_um,676412
capricorn_fbc_compact_eco,bench_throughput_mpix_s,1200.1
capricorn_fbc_compact_eco,bench_workload_end_ns,15448.8
capricorn_fbc_compact_eco,bench_workload_start_ns,3453.4
capricorn_fbc_compact_eco,cell_area_um2,9123.14
capricorn_fbc_compact_eco,core_area_um2,35055.7
capricorn_fbc_compact_eco,die_area_um2,36053.3
capricorn_fbc_compact_eco,excepted_endpoints,14816
capricorn_fbc_compact_eco,exceptions,62
capricorn_fbc_compact_eco,hold_slack_ns,0.014484
capricorn_fbc_compact_eco,max_delays_ns,15.509
capricorn_fbc_compact_eco,period_ns,1.176
capricorn_fbc_compact_eco,power_mw,47.9162
capricorn_fbc_compact_eco,setup_slack_ns,0.133255
capricorn_fbc_compact_eco,synth_cells,48437
capricorn_fbc_compact_eco,timed_endpoints,80708
capricorn_fbc_compact_eco,wire_length_um,668546
capricorn_fbc_eco,bench_throughput_mpix_s,1200.1
capricorn_fbc_eco,bench_workload_end_ns,15448.8
capricorn_fbc_eco,bench_workload_start_ns,3453.4
capricorn_fbc_eco,cell_area_um2,9073.12
capricorn_fbc_eco,core_area_um2,40733.6
capricorn_fbc_eco,die_area_um2,41808.4
capricorn_fbc_eco,excepted_endpoints,14816
capricorn_fbc_eco,exceptions,62
capricorn_fbc_eco,hold_slack_ns,0.014288
capricorn_fbc_eco,max_delays_ns,15.509
capricorn_fbc_eco,period_ns,1.176
capricorn_fbc_eco,power_mw,47.9568
capricorn_fbc_eco,setup_slack_ns,0.077545
capricorn_fbc_eco,synth_cells,56839
capricorn_fbc_eco,timed_endpoints,80771
capricorn_fbc_eco,wire_length_um,642573
capricorn_fbc_fast,bench_throughput_mpix_s,1200.1
capricorn_fbc_fast,bench_workload_end_ns,15445.5
capricorn_fbc_fast,bench_workload_start_ns,3450
capricorn_fbc_fast,cell_area_um2,9151.62
capricorn_fbc_fast,core_area_um2,40733.6
capricorn_fbc_fast,die_area_um2,41808.4
capricorn_fbc_fast,excepted_endpoints,14733
capricorn_fbc_fast,exceptions,62
capricorn_fbc_fast,hold_slack_ns,0.014404
capricorn_fbc_fast,max_delays_ns,14.333
capricorn_fbc_fast,period_ns,1
capricorn_fbc_fast,power_mw,54.3475
capricorn_fbc_fast,setup_slack_ns,0.059017
capricorn_fbc_fast,synth_cells,50384
capricorn_fbc_fast,timed_endpoints,80745
capricorn_fbc_fast,wire_length_um,643565
