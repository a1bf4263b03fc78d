name,figure,value
ce_slice,bench_dump_gap_cycles,0
ce_slice,bench_first_beat_cycles,12
ce_slice,bench_snapshot_cycles,1035
ce_slice,bench_update_stall_cycles,0
ce_slice,cell_area_um2,4301.06
ce_slice,core_area_um2,12434.5
ce_slice,die_area_um2,12679.5
ce_slice,excepted_endpoints,0
ce_slice,exceptions,2
ce_slice,hold_slack_ns,0.013237
ce_slice,period_ns,0.943
ce_slice,power_mw,29.5076
ce_slice,record_clock_power_mw,2.46693
ce_slice,record_combinational_power_mw,0.746158
ce_slice,record_macro_power_mw,23.9676
ce_slice,record_placed_cells,23936
ce_slice,record_sequential_power_mw,2.32698
ce_slice,setup_slack_ns,0.045957
ce_slice,standard_cell_power_mw,5.54008
ce_slice,synth_cells,19248
ce_slice,timed_endpoints,29244
ce_slice,wire_length_um,206437
ce_top,bench_dump_gap_cycles,0
ce_top,bench_first_beat_cycles,12
ce_top,bench_snapshot_cycles,1035
ce_top,bench_update_stall_cycles,0
ce_top,cell_area_um2,6429.77
ce_top,core_area_um2,65555.3
ce_top,die_area_um2,66124.8
ce_top,excepted_endpoints,2824
ce_top,exceptions,14
ce_top,hold_slack_ns,0.001385
ce_top,max_delays_ns,0.943
ce_top,period_ns,0.943
ce_top,power_mw,158.132
ce_top,record_clock_power_mw,5.18266
ce_top,record_combinational_power_mw,10.5802
ce_top,record_macro_power_mw,130.064
ce_top,record_placed_cells,46680
ce_top,record_sequential_power_mw,12.3057
ce_top,setup_slack_ns,0.042938
ce_top,standard_cell_power_mw,28.0685
ce_top,synth_cells,29737
ce_top,timed_endpoints,38946
ce_top,wire_length_um,751934
ce_top_eco,bench_dump_gap_cycles,0
ce_top_eco,bench_first_beat_cycles,12
ce_top_eco,bench_snapshot_cycles,1035
ce_top_eco,bench_update_stall_cycles,0
ce_top_eco,cell_area_um2,6465.3
ce_top_eco,core_area_um2,65555.3
ce_top_eco,die_area_um2,66124.8
ce_top_eco,excepted_endpoints,2796
ce_top_eco,exceptions,14
ce_top_eco,hold_slack_ns,0.009597
ce_top_eco,max_delays_ns,0.943
ce_top_eco,period_ns,0.943
ce_top_eco,power_mw,158.279
ce_top_eco,record_clock_power_mw,5.34385
ce_top_eco,record_combinational_power_mw,10.4484
ce_top_eco,record_macro_power_mw,130.07
ce_top_eco,record_placed_cells,46892
ce_top_eco,record_sequential_power_mw,12.4169
ce_top_eco,setup_slack_ns,0.032985
ce_top_eco,standard_cell_power_mw,28.2092
ce_top_eco,synth_cells,29813
ce_top_eco,timed_endpoints,38952
ce_top_eco,wire_length_um,750712
