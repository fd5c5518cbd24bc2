name,figure,value
oshakati_tf,bench_cycles_per_image,2
oshakati_tf,bench_latency_cycles,22
oshakati_tf,cell_area_um2,454086
oshakati_tf,core_area_um2,4.83441e+06
oshakati_tf,die_area_um2,4.92743e+06
oshakati_tf,excepted_endpoints,3808
oshakati_tf,exceptions,22
oshakati_tf,hold_slack_ns,0.083671
oshakati_tf,max_delays_ns,62.475
oshakati_tf,period_ns,12.475
oshakati_tf,power_mw,95.4841
oshakati_tf,setup_slack_ns,1.40436
oshakati_tf,synth_cells,46504
oshakati_tf,timed_endpoints,22318
oshakati_tf,wire_length_um,2.99518e+06
oshakati_tf_1_1,bench_cycles_per_image,2
oshakati_tf_1_1,bench_latency_cycles,22
oshakati_tf_1_1,cell_area_um2,341329
oshakati_tf_1_1,core_area_um2,5.24093e+06
oshakati_tf_1_1,die_area_um2,5.33765e+06
oshakati_tf_1_1,excepted_endpoints,3684
oshakati_tf_1_1,exceptions,22
oshakati_tf_1_1,hold_slack_ns,0.051126
oshakati_tf_1_1,max_delays_ns,62.475
oshakati_tf_1_1,period_ns,12.475
oshakati_tf_1_1,power_mw,113.405
oshakati_tf_1_1,setup_slack_ns,1.44782
oshakati_tf_1_1,synth_cells,32010
oshakati_tf_1_1,timed_endpoints,20798
oshakati_tf_1_1,wire_length_um,2.28097e+06
oshakati_tf_1_2,bench_cycles_per_image,2
oshakati_tf_1_2,bench_latency_cycles,22
oshakati_tf_1_2,cell_area_um2,341178
oshakati_tf_1_2,core_area_um2,5.24093e+06
oshakati_tf_1_2,die_area_um2,5.33765e+06
oshakati_tf_1_2,excepted_endpoints,3686
oshakati_tf_1_2,exceptions,22
oshakati_tf_1_2,hold_slack_ns,0.051902
oshakati_tf_1_2,max_delays_ns,62.475
oshakati_tf_1_2,period_ns,12.475
oshakati_tf_1_2,power_mw,113.401
oshakati_tf_1_2,setup_slack_ns,1.4273
oshakati_tf_1_2,synth_cells,32092
oshakati_tf_1_2,timed_endpoints,20801
oshakati_tf_1_2,wire_length_um,2.2854e+06
seg_finder,bench_cycles_per_image,2
seg_finder,bench_latency_cycles,22
seg_finder,cell_area_um2,234927
seg_finder,core_area_um2,442439
seg_finder,die_area_um2,449351
seg_finder,excepted_endpoints,0
seg_finder,exceptions,2
seg_finder,hold_slack_ns,0.107677
seg_finder,period_ns,12.475
seg_finder,power_mw,5.48096
seg_finder,setup_slack_ns,2.03005
seg_finder,synth_cells,17346
seg_finder,timed_endpoints,19276
seg_finder,wire_length_um,969822
