name,figure,value
lahr_orb,bench_bist_cycles,1445
lahr_orb,bench_slots_per_cycle,1
lahr_orb,cell_area_um2,7215.42
lahr_orb,core_area_um2,20477.6
lahr_orb,die_area_um2,21255
lahr_orb,excepted_endpoints,714
lahr_orb,exceptions,22
lahr_orb,hold_slack_ns,0.010377
lahr_orb,max_delays_ns,0.941
lahr_orb,period_ns,0.941
lahr_orb,power_mw,90.1806
lahr_orb,setup_slack_ns,0.050176
lahr_orb,synth_cells,39854
lahr_orb,timed_endpoints,61535
lahr_orb,wire_length_um,384850
lahr_orb_1200,bench_bist_cycles,1633
lahr_orb_1200,bench_macro_test_mode_events,0
lahr_orb_1200,bench_slots_per_cycle,1
lahr_orb_1200,cell_area_um2,6938.04
lahr_orb_1200,core_area_um2,20477.6
lahr_orb_1200,die_area_um2,21255
lahr_orb_1200,excepted_endpoints,714
lahr_orb_1200,exceptions,22
lahr_orb_1200,hold_slack_ns,0.009209
lahr_orb_1200,max_delays_ns,0.833
lahr_orb_1200,period_ns,0.833
lahr_orb_1200,power_mw,93.274
lahr_orb_1200,setup_slack_ns,0.0515
lahr_orb_1200,synth_cells,29928
lahr_orb_1200,timed_endpoints,60751
lahr_orb_1200,wire_length_um,328544
lahr_orb_1200_eco,bench_bist_cycles,1633
lahr_orb_1200_eco,bench_macro_test_mode_events,0
lahr_orb_1200_eco,bench_slots_per_cycle,1
lahr_orb_1200_eco,cell_area_um2,6938.04
lahr_orb_1200_eco,core_area_um2,20477.6
lahr_orb_1200_eco,die_area_um2,21255
lahr_orb_1200_eco,excepted_endpoints,720
lahr_orb_1200_eco,exceptions,22
lahr_orb_1200_eco,hold_slack_ns,0.009209
lahr_orb_1200_eco,max_delays_ns,0.833
lahr_orb_1200_eco,period_ns,0.833
lahr_orb_1200_eco,power_mw,93.2774
lahr_orb_1200_eco,setup_slack_ns,0.038329
lahr_orb_1200_eco,synth_cells,29964
lahr_orb_1200_eco,timed_endpoints,60763
lahr_orb_1200_eco,wire_length_um,329042
lahr_orb_1200_eco2,bench_bist_cycles,1633
lahr_orb_1200_eco2,bench_macro_test_mode_events,0
lahr_orb_1200_eco2,bench_slots_per_cycle,1
lahr_orb_1200_eco2,cell_area_um2,6938.04
lahr_orb_1200_eco2,core_area_um2,20477.6
lahr_orb_1200_eco2,die_area_um2,21255
lahr_orb_1200_eco2,excepted_endpoints,720
lahr_orb_1200_eco2,exceptions,22
lahr_orb_1200_eco2,hold_slack_ns,0.009209
lahr_orb_1200_eco2,max_delays_ns,0.833
lahr_orb_1200_eco2,period_ns,0.833
lahr_orb_1200_eco2,power_mw,93.2775
lahr_orb_1200_eco2,setup_slack_ns,0.03845
lahr_orb_1200_eco2,synth_cells,29886
lahr_orb_1200_eco2,timed_endpoints,60763
lahr_orb_1200_eco2,wire_length_um,329042
lahr_orb_eco,bench_bist_cycles,1445
lahr_orb_eco,bench_macro_test_mode_events,0
lahr_orb_eco,bench_slots_per_cycle,1
lahr_orb_eco,cell_area_um2,7219.78
lahr_orb_eco,core_area_um2,20477.6
lahr_orb_eco,die_area_um2,21255
lahr_orb_eco,excepted_endpoints,714
lahr_orb_eco,exceptions,22
lahr_orb_eco,hold_slack_ns,0.01036
lahr_orb_eco,max_delays_ns,0.941
lahr_orb_eco,period_ns,0.941
lahr_orb_eco,power_mw,90.1922
lahr_orb_eco,setup_slack_ns,0.050176
lahr_orb_eco,synth_cells,39882
lahr_orb_eco,timed_endpoints,59935
lahr_orb_eco,wire_length_um,385360
