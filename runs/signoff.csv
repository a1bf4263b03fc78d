name,figure,value
ce_slice,bench_dump_gap_cycles,0
ce_slice,bench_first_beat_cycles,12
ce_slice,bench_snapshot_cycles,1035
ce_slice,bench_update_stall_cycles,0
ce_slice,cell_area_um2,4738.49
ce_slice,core_area_um2,12777.7
ce_slice,die_area_um2,13026
ce_slice,excepted_endpoints,0
ce_slice,exceptions,2
ce_slice,hold_slack_ns,0.011585
ce_slice,period_ns,0.943
ce_slice,power_mw,29.4192
ce_slice,setup_slack_ns,0.051369
ce_slice,synth_cells,18181
ce_slice,timed_endpoints,29164
ce_slice,wire_length_um,211689
