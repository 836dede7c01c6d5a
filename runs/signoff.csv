name,figure,value
gj_part,bench_pass1_tuples_per_kcycle,2464
gj_part,bench_pass2_rows_per_kcycle,2000
gj_part,bench_power_from_ns,1107.92
gj_part,bench_power_to_ns,2613.07
gj_part,cell_area_um2,3464.38
gj_part,core_area_um2,16596
gj_part,die_area_um2,16773.8
gj_part,excepted_endpoints,0
gj_part,exceptions,6
gj_part,hold_slack_ns,0.013248
gj_part,period_ns,0.909
gj_part,power_mw,35.8265
gj_part,setup_slack_ns,0.009213
gj_part,synth_cells,22596
gj_part,timed_endpoints,26574
gj_part,wire_length_um,189930
