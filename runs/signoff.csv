name,figure,value
deagg_resequencer,bench_ingress_beats_per_cycle,3.995
deagg_resequencer,cell_area_um2,19436.3
deagg_resequencer,core_area_um2,27635.3
deagg_resequencer,die_area_um2,28584.7
deagg_resequencer,hold_slack_ns,0.005009
deagg_resequencer,period_ns,0.851
deagg_resequencer,power_mw,67.6724
deagg_resequencer,setup_slack_ns,0.000719
deagg_resequencer,synth_cells,105473
deagg_resequencer,wire_length_um,1.06344e+06
deagg_slice,bench_ingress_beats_per_cycle,3.995
deagg_slice,cell_area_um2,9363.92
deagg_slice,core_area_um2,22578.6
deagg_slice,die_area_um2,23351.3
deagg_slice,excepted_endpoints,0
deagg_slice,exceptions,2
deagg_slice,hold_slack_ns,0.006104
deagg_slice,period_ns,0.851
deagg_slice,power_mw,58.2767
deagg_slice,setup_slack_ns,0.014983
deagg_slice,synth_cells,53499
deagg_slice,timed_endpoints,52328
deagg_slice,wire_length_um,481813
