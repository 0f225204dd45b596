name,figure,value
tag_enforcer,bench_cycles,10701
tag_enforcer,bench_first_beat_cycles,17
tag_enforcer,bench_long_beat_cycles,1
tag_enforcer,bench_min_frame_cycles,8
tag_enforcer,cell_area_um2,9294.09
tag_enforcer,core_area_um2,35607.9
tag_enforcer,die_area_um2,37287.5
tag_enforcer,excepted_endpoints,4
tag_enforcer,exceptions,6
tag_enforcer,hold_slack_ns,0.005044
tag_enforcer,max_delays_ns,10.943
tag_enforcer,period_ns,0.943
tag_enforcer,power_mw,90.5749
tag_enforcer,setup_slack_ns,0.000859
tag_enforcer,synth_cells,50360
tag_enforcer,timed_endpoints,37112
tag_enforcer,wire_length_um,532244
