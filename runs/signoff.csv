name,figure,value
det_slice,bench_lanes,8
det_slice,bench_subcarrier_cycles,70
det_slice,cell_area_um2,15916.1
det_slice,core_area_um2,49888.7
det_slice,die_area_um2,50041.5
det_slice,excepted_endpoints,472
det_slice,exceptions,16
det_slice,hold_slack_ns,0.003737
det_slice,lane_cycles,560
det_slice,max_delays_ns,1
det_slice,period_ns,1
det_slice,power_mw,101.583
det_slice,setup_slack_ns,0.000306
det_slice,synth_cells,96344
det_slice,timed_endpoints,66055
det_slice,wire_length_um,889401
det_slice_eco,bench_lanes,8
det_slice_eco,bench_subcarrier_cycles,70
det_slice_eco,cell_area_um2,16181.7
det_slice_eco,core_area_um2,49888.7
det_slice_eco,die_area_um2,50041.5
det_slice_eco,excepted_endpoints,472
det_slice_eco,exceptions,16
det_slice_eco,hold_slack_ns,0.007179
det_slice_eco,lane_cycles,560
det_slice_eco,max_delays_ns,1
det_slice_eco,period_ns,1
det_slice_eco,power_mw,146.444
det_slice_eco,setup_slack_ns,0.000215
det_slice_eco,synth_cells,96267
det_slice_eco,timed_endpoints,68629
det_slice_eco,wire_length_um,882809
det_slice_gating,bench_lanes,8
det_slice_gating,bench_subcarrier_cycles,70
det_slice_gating,cell_area_um2,15952.1
det_slice_gating,core_area_um2,49888.7
det_slice_gating,die_area_um2,50041.5
det_slice_gating,excepted_endpoints,472
det_slice_gating,exceptions,16
det_slice_gating,hold_slack_ns,0.001385
det_slice_gating,lane_cycles,560
det_slice_gating,max_delays_ns,1
det_slice_gating,period_ns,1
det_slice_gating,power_mw,101.49
det_slice_gating,setup_slack_ns,0.00107
det_slice_gating,synth_cells,96128
det_slice_gating,timed_endpoints,66063
det_slice_gating,wire_length_um,882541
det_slice_rowshift,bench_lanes,8
det_slice_rowshift,bench_subcarrier_cycles,70
det_slice_rowshift,cell_area_um2,16204.6
det_slice_rowshift,core_area_um2,49888.7
det_slice_rowshift,die_area_um2,50041.5
det_slice_rowshift,excepted_endpoints,472
det_slice_rowshift,exceptions,16
det_slice_rowshift,hold_slack_ns,0.00718
det_slice_rowshift,lane_cycles,560
det_slice_rowshift,max_delays_ns,1
det_slice_rowshift,period_ns,1
det_slice_rowshift,power_mw,146.464
det_slice_rowshift,setup_slack_ns,0.000215
det_slice_rowshift,synth_cells,96175
det_slice_rowshift,timed_endpoints,68677
det_slice_rowshift,wire_length_um,884190
