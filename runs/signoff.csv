name,figure,value
seqx,bench_copy_bytes_per_cycle,32
seqx,bench_latency_cycles,8
seqx,bench_literal_bytes_per_cycle,32
seqx,bench_sustained_end_ns,12659.5
seqx,bench_sustained_start_ns,9646.5
seqx,cell_area_um2,7773.84
seqx,core_area_um2,52419.8
seqx,die_area_um2,54478.7
seqx,die_aspect_ratio,1.6257
seqx,excepted_endpoints,3112
seqx,exceptions,47
seqx,hold_slack_ns,0.008234
seqx,max_delays_ns,31
seqx,period_ns,1
seqx,power_mw,60.6769
seqx,setup_slack_ns,0.057034
seqx,synth_cells,44062
seqx,timed_endpoints,66365
seqx,wire_length_um,782612
seqx-eco1,bench_copy_bytes_per_cycle,32
seqx-eco1,bench_latency_cycles,8
seqx-eco1,bench_literal_bytes_per_cycle,32
seqx-eco1,bench_sustained_end_ns,12659.5
seqx-eco1,bench_sustained_start_ns,9646.5
seqx-eco1,cell_area_um2,7740.81
seqx-eco1,core_area_um2,52419.8
seqx-eco1,die_area_um2,54478.7
seqx-eco1,die_aspect_ratio,1.6257
seqx-eco1,excepted_endpoints,3112
seqx-eco1,exceptions,47
seqx-eco1,hold_slack_ns,0.008234
seqx-eco1,max_delays_ns,31
seqx-eco1,period_ns,1
seqx-eco1,power_mw,60.6581
seqx-eco1,setup_slack_ns,0.057034
seqx-eco1,synth_cells,39952
seqx-eco1,timed_endpoints,66341
seqx-eco1,wire_length_um,779102
seqx-eco3,bench_copy_bytes_per_cycle,32
seqx-eco3,bench_latency_cycles,8
seqx-eco3,bench_literal_bytes_per_cycle,32
seqx-eco3,bench_sustained_end_ns,12659.5
seqx-eco3,bench_sustained_start_ns,9646.5
seqx-eco3,cell_area_um2,7741.15
seqx-eco3,core_area_um2,52419.8
seqx-eco3,die_area_um2,54478.7
seqx-eco3,die_aspect_ratio,1.6257
seqx-eco3,excepted_endpoints,3112
seqx-eco3,exceptions,47
seqx-eco3,hold_slack_ns,0.008234
seqx-eco3,max_delays_ns,31
seqx-eco3,period_ns,1
seqx-eco3,power_mw,60.6583
seqx-eco3,setup_slack_ns,0.057034
seqx-eco3,synth_cells,40188
seqx-eco3,timed_endpoints,66341
seqx-eco3,wire_length_um,779113
seqx-rev2,bench_copy_bytes_per_cycle,32
seqx-rev2,bench_latency_cycles,8
seqx-rev2,bench_literal_bytes_per_cycle,32
seqx-rev2,bench_sustained_end_ns,12659.5
seqx-rev2,bench_sustained_start_ns,9646.5
seqx-rev2,cell_area_um2,7442.81
seqx-rev2,core_area_um2,52419.8
seqx-rev2,die_area_um2,54478.7
seqx-rev2,die_aspect_ratio,1.6257
seqx-rev2,excepted_endpoints,3122
seqx-rev2,exceptions,47
seqx-rev2,hold_slack_ns,0.010502
seqx-rev2,max_delays_ns,31
seqx-rev2,period_ns,1
seqx-rev2,power_mw,58.843
seqx-rev2,setup_slack_ns,0.08439
seqx-rev2,synth_cells,39876
seqx-rev2,timed_endpoints,66371
seqx-rev2,wire_length_um,773661
seqx_1g2,bench_copy_bytes_per_cycle,32
seqx_1g2,bench_latency_cycles,8
seqx_1g2,bench_literal_bytes_per_cycle,32
seqx_1g2,bench_sustained_end_ns,10585.7
seqx_1g2,bench_sustained_start_ns,8075.9
seqx_1g2,cell_area_um2,8073.68
seqx_1g2,core_area_um2,52419.8
seqx_1g2,die_area_um2,54478.7
seqx_1g2,die_aspect_ratio,1.6257
seqx_1g2,excepted_endpoints,3122
seqx_1g2,exceptions,47
seqx_1g2,hold_slack_ns,0.009071
seqx_1g2,max_delays_ns,30.833
seqx_1g2,period_ns,0.833
seqx_1g2,power_mw,75.4204
seqx_1g2,setup_slack_ns,0.047701
seqx_1g2,synth_cells,44494
seqx_1g2,timed_endpoints,68290
seqx_1g2,wire_length_um,855055
seqx_1g2-eco3,bench_copy_bytes_per_cycle,32
seqx_1g2-eco3,bench_latency_cycles,8
seqx_1g2-eco3,bench_literal_bytes_per_cycle,32
seqx_1g2-eco3,bench_sustained_end_ns,10585.7
seqx_1g2-eco3,bench_sustained_start_ns,8075.9
seqx_1g2-eco3,cell_area_um2,8074.01
seqx_1g2-eco3,core_area_um2,52419.8
seqx_1g2-eco3,die_area_um2,54478.7
seqx_1g2-eco3,die_aspect_ratio,1.6257
seqx_1g2-eco3,excepted_endpoints,3122
seqx_1g2-eco3,exceptions,47
seqx_1g2-eco3,hold_slack_ns,0.009071
seqx_1g2-eco3,max_delays_ns,30.833
seqx_1g2-eco3,period_ns,0.833
seqx_1g2-eco3,power_mw,75.4207
seqx_1g2-eco3,setup_slack_ns,0.047701
seqx_1g2-eco3,synth_cells,43963
seqx_1g2-eco3,timed_endpoints,68290
seqx_1g2-eco3,wire_length_um,855078
seqx_1g2-rev2,bench_copy_bytes_per_cycle,32
seqx_1g2-rev2,bench_latency_cycles,8
seqx_1g2-rev2,bench_literal_bytes_per_cycle,32
seqx_1g2-rev2,bench_sustained_end_ns,10585.7
seqx_1g2-rev2,bench_sustained_start_ns,8075.9
seqx_1g2-rev2,cell_area_um2,8018.43
seqx_1g2-rev2,core_area_um2,52419.8
seqx_1g2-rev2,die_area_um2,54478.7
seqx_1g2-rev2,die_aspect_ratio,1.6257
seqx_1g2-rev2,excepted_endpoints,3128
seqx_1g2-rev2,exceptions,47
seqx_1g2-rev2,hold_slack_ns,0.008136
seqx_1g2-rev2,max_delays_ns,30.833
seqx_1g2-rev2,period_ns,0.833
seqx_1g2-rev2,power_mw,75.6554
seqx_1g2-rev2,setup_slack_ns,0.036636
seqx_1g2-rev2,synth_cells,44454
seqx_1g2-rev2,timed_endpoints,68318
seqx_1g2-rev2,wire_length_um,862522
seqx_portrait,bench_copy_bytes_per_cycle,32
seqx_portrait,bench_latency_cycles,8
seqx_portrait,bench_literal_bytes_per_cycle,32
seqx_portrait,bench_sustained_end_ns,12659.5
seqx_portrait,bench_sustained_start_ns,9646.5
seqx_portrait,cell_area_um2,7483.46
seqx_portrait,core_area_um2,52410.1
seqx_portrait,die_area_um2,54478.7
seqx_portrait,excepted_endpoints,3112
seqx_portrait,exceptions,47
seqx_portrait,hold_slack_ns,0.009858
seqx_portrait,max_delays_ns,31
seqx_portrait,period_ns,1
seqx_portrait,power_mw,59.4414
seqx_portrait,setup_slack_ns,0.086684
seqx_portrait,synth_cells,39952
seqx_portrait,timed_endpoints,66485
seqx_portrait,wire_length_um,802160
seqx_portrait-eco2,bench_copy_bytes_per_cycle,32
seqx_portrait-eco2,bench_latency_cycles,8
seqx_portrait-eco2,bench_literal_bytes_per_cycle,32
seqx_portrait-eco2,bench_sustained_end_ns,12659.5
seqx_portrait-eco2,bench_sustained_start_ns,9646.5
seqx_portrait-eco2,cell_area_um2,7483.46
seqx_portrait-eco2,core_area_um2,52410.1
seqx_portrait-eco2,die_area_um2,54478.7
seqx_portrait-eco2,excepted_endpoints,3112
seqx_portrait-eco2,exceptions,47
seqx_portrait-eco2,hold_slack_ns,0.009858
seqx_portrait-eco2,max_delays_ns,31
seqx_portrait-eco2,period_ns,1
seqx_portrait-eco2,power_mw,59.4419
seqx_portrait-eco2,setup_slack_ns,0.086684
seqx_portrait-eco2,synth_cells,40188
seqx_portrait-eco2,timed_endpoints,66485
seqx_portrait-eco2,wire_length_um,802278
seqx_portrait-rev2,bench_copy_bytes_per_cycle,32
seqx_portrait-rev2,bench_latency_cycles,8
seqx_portrait-rev2,bench_literal_bytes_per_cycle,32
seqx_portrait-rev2,bench_sustained_end_ns,12659.5
seqx_portrait-rev2,bench_sustained_start_ns,9646.5
seqx_portrait-rev2,cell_area_um2,7482.63
seqx_portrait-rev2,core_area_um2,52410.1
seqx_portrait-rev2,die_area_um2,54478.7
seqx_portrait-rev2,excepted_endpoints,3122
seqx_portrait-rev2,exceptions,47
seqx_portrait-rev2,hold_slack_ns,0.003004
seqx_portrait-rev2,max_delays_ns,31
seqx_portrait-rev2,period_ns,1
seqx_portrait-rev2,power_mw,59.9419
seqx_portrait-rev2,setup_slack_ns,0.067466
seqx_portrait-rev2,synth_cells,39876
seqx_portrait-rev2,timed_endpoints,66515
seqx_portrait-rev2,wire_length_um,815212
