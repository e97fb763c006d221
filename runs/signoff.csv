name,figure,value
zlin_l2vc-bist,bench_capture_held,7
zlin_l2vc-bist,bench_capture_retried,3
zlin_l2vc-bist,bench_castout_bus_cycles,9
zlin_l2vc-bist,bench_castout_retries,0
zlin_l2vc-bist,bench_interventions,64
zlin_l2vc-bist,bench_late_retries,0
zlin_l2vc-bist,bench_workload_end_ns,62854.9
zlin_l2vc-bist,bench_workload_start_ns,8929.9
zlin_l2vc-bist,cell_area_um2,784801
zlin_l2vc-bist,core_area_um2,4.13937e+06
zlin_l2vc-bist,core_power_mw,50.9903
zlin_l2vc-bist,die_area_um2,8.57237e+06
zlin_l2vc-bist,power_mw,137.059
zlin_l2vc-count-workload,bench_capture_held,7
zlin_l2vc-count-workload,bench_capture_retried,3
zlin_l2vc-count-workload,bench_castout_bus_cycles,9
zlin_l2vc-count-workload,bench_castout_retries,0
zlin_l2vc-count-workload,bench_interventions,64
zlin_l2vc-count-workload,bench_late_retries,0
zlin_l2vc-count-workload,bench_workload_end_ns,62854.9
zlin_l2vc-count-workload,bench_workload_start_ns,8929.9
zlin_l2vc-count-workload,cell_area_um2,814246
zlin_l2vc-count-workload,core_area_um2,4.13937e+06
zlin_l2vc-count-workload,die_area_um2,8.57237e+06
zlin_l2vc-count-workload,excepted_endpoints,11048
zlin_l2vc-count-workload,exceptions,31
zlin_l2vc-count-workload,hold_slack_ns,0.044425
zlin_l2vc-count-workload,max_delays_ns,87.4995
zlin_l2vc-count-workload,period_ns,8.333
zlin_l2vc-count-workload,power_mw,144.486
zlin_l2vc-count-workload,setup_slack_ns,0.097719
zlin_l2vc-count-workload,synth_cells,30228
zlin_l2vc-count-workload,timed_endpoints,55048
zlin_l2vc-count-workload,wire_length_um,3.94458e+06
zlin_l2vc-irq-workload,bench_capture_held,7
zlin_l2vc-irq-workload,bench_capture_retried,3
zlin_l2vc-irq-workload,bench_castout_bus_cycles,9
zlin_l2vc-irq-workload,bench_castout_retries,0
zlin_l2vc-irq-workload,bench_interventions,64
zlin_l2vc-irq-workload,bench_late_retries,0
zlin_l2vc-irq-workload,bench_workload_end_ns,62854.9
zlin_l2vc-irq-workload,bench_workload_start_ns,8929.9
zlin_l2vc-irq-workload,cell_area_um2,826249
zlin_l2vc-irq-workload,core_area_um2,4.13937e+06
zlin_l2vc-irq-workload,die_area_um2,8.57237e+06
zlin_l2vc-irq-workload,excepted_endpoints,11056
zlin_l2vc-irq-workload,exceptions,31
zlin_l2vc-irq-workload,hold_slack_ns,0.044425
zlin_l2vc-irq-workload,max_delays_ns,87.4995
zlin_l2vc-irq-workload,period_ns,8.333
zlin_l2vc-irq-workload,power_mw,144.482
zlin_l2vc-irq-workload,setup_slack_ns,0.082199
zlin_l2vc-irq-workload,synth_cells,30318
zlin_l2vc-irq-workload,timed_endpoints,55057
zlin_l2vc-irq-workload,wire_length_um,3.94987e+06
zlin_l2vc-spare-workload,bench_capture_held,7
zlin_l2vc-spare-workload,bench_capture_retried,3
zlin_l2vc-spare-workload,bench_castout_bus_cycles,9
zlin_l2vc-spare-workload,bench_castout_retries,0
zlin_l2vc-spare-workload,bench_interventions,64
zlin_l2vc-spare-workload,bench_late_retries,0
zlin_l2vc-spare-workload,bench_workload_end_ns,62854.9
zlin_l2vc-spare-workload,bench_workload_start_ns,8929.9
zlin_l2vc-spare-workload,cell_area_um2,826249
zlin_l2vc-spare-workload,core_area_um2,4.13937e+06
zlin_l2vc-spare-workload,die_area_um2,8.57237e+06
zlin_l2vc-spare-workload,excepted_endpoints,11048
zlin_l2vc-spare-workload,exceptions,31
zlin_l2vc-spare-workload,hold_slack_ns,0.044425
zlin_l2vc-spare-workload,max_delays_ns,87.4995
zlin_l2vc-spare-workload,period_ns,8.333
zlin_l2vc-spare-workload,power_mw,144.487
zlin_l2vc-spare-workload,setup_slack_ns,0.082199
zlin_l2vc-spare-workload,synth_cells,30228
zlin_l2vc-spare-workload,timed_endpoints,55048
zlin_l2vc-spare-workload,wire_length_um,3.94745e+06
zlin_l2vc-workload,bench_capture_held,7
zlin_l2vc-workload,bench_capture_retried,3
zlin_l2vc-workload,bench_castout_bus_cycles,9
zlin_l2vc-workload,bench_castout_retries,0
zlin_l2vc-workload,bench_interventions,64
zlin_l2vc-workload,bench_late_retries,0
zlin_l2vc-workload,bench_workload_end_ns,62854.9
zlin_l2vc-workload,bench_workload_start_ns,8929.9
zlin_l2vc-workload,cell_area_um2,784801
zlin_l2vc-workload,core_area_um2,4.13937e+06
zlin_l2vc-workload,core_power_mw,23.2617
zlin_l2vc-workload,die_area_um2,8.57237e+06
zlin_l2vc-workload,excepted_endpoints,7728
zlin_l2vc-workload,exceptions,31
zlin_l2vc-workload,hold_slack_ns,0.02456
zlin_l2vc-workload,max_delays_ns,87.4995
zlin_l2vc-workload,period_ns,8.333
zlin_l2vc-workload,power_mw,136.649
zlin_l2vc-workload,setup_slack_ns,0.133207
zlin_l2vc-workload,synth_cells,30314
zlin_l2vc-workload,timed_endpoints,53575
zlin_l2vc-workload,wire_length_um,3.91843e+06
