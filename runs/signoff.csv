name,figure,value
evb_group,bench_append_cycles_per_line,2
evb_group,bench_cycles,15549
evb_group,bench_walk_cycles_per_line,2
evb_group,bench_walk_latency_cycles,5
evb_group,cell_area_um2,375165
evb_group,core_area_um2,971252
evb_group,die_area_um2,988220
evb_group,excepted_endpoints,0
evb_group,exceptions,4
evb_group,hold_slack_ns,0.045858
evb_group,period_ns,9.708
evb_group,power_mw,26.3538
evb_group,setup_slack_ns,0.368639
evb_group,synth_cells,16710
evb_group,timed_endpoints,18814
evb_group,wire_length_um,1.05405e+06
