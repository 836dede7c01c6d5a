name,figure,value
gj_part,bench_pass1_tuples_per_kcycle,2254
gj_part,bench_pass2_rows_per_kcycle,2000
gj_part,bench_power_from_ns,2007.91
gj_part,bench_power_to_ns,3405.68
gj_part,cell_area_um2,3298.36
gj_part,core_area_um2,16596
gj_part,die_area_um2,16773.8
gj_part,excepted_endpoints,0
gj_part,exceptions,6
gj_part,hold_slack_ns,0.014669
gj_part,period_ns,0.909
gj_part,power_mw,36.8042
gj_part,setup_slack_ns,0.020876
gj_part,synth_cells,20722
gj_part,timed_endpoints,26604
gj_part,wire_length_um,172164
gj_top,bench_pass1_tuples_per_kcycle,2254
gj_top,bench_pass2_rows_per_kcycle,2000
gj_top,bench_power_from_ns,2007.91
gj_top,bench_power_to_ns,3405.68
gj_top,cell_area_um2,10957.4
gj_top,core_area_um2,115589
gj_top,die_area_um2,116159
gj_top,excepted_endpoints,65
gj_top,exceptions,15
gj_top,hold_slack_ns,0.001474
gj_top,max_delays_ns,0.909
gj_top,period_ns,0.909
gj_top,power_mw,207.766
gj_top,setup_slack_ns,0.001113
gj_top,synth_cells,52963
gj_top,timed_endpoints,120336
gj_top,wire_length_um,759602
