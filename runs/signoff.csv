name,figure,value
evb_group,bench_append_cycles_per_line,2
evb_group,bench_cycles,15549
evb_group,bench_walk_cycles_per_line,2
evb_group,bench_walk_latency_cycles,5
evb_group,cell_area_um2,373892
evb_group,core_area_um2,971252
evb_group,die_area_um2,988220
evb_group,excepted_endpoints,0
evb_group,exceptions,4
evb_group,hold_slack_ns,0.042468
evb_group,period_ns,9.708
evb_group,power_mw,25.882
evb_group,setup_slack_ns,0.146387
evb_group,synth_cells,16710
evb_group,timed_endpoints,18814
evb_group,wire_length_um,1.04675e+06
evb_group-power,bench_append_cycles_per_line,2
evb_group-power,bench_cycles,15549
evb_group-power,bench_walk_cycles_per_line,2
evb_group-power,bench_walk_latency_cycles,5
evb_group-power,cell_area_um2,348305
evb_group-power,core_area_um2,971252
evb_group-power,die_area_um2,988220
evb_group-power,excepted_endpoints,0
evb_group-power,exceptions,4
evb_group-power,hold_slack_ns,0.062287
evb_group-power,period_ns,9.708
evb_group-power,power_mw,20.8827
evb_group-power,setup_slack_ns,0.553783
evb_group-power,synth_cells,16737
evb_group-power,timed_endpoints,18820
evb_group-power,wire_length_um,1.00213e+06
evb_group-span,bench_append_cycles_per_line,2
evb_group-span,bench_cycles,15549
evb_group-span,bench_walk_cycles_per_line,2
evb_group-span,bench_walk_latency_cycles,5
evb_group-span,cell_area_um2,374606
evb_group-span,core_area_um2,971252
evb_group-span,die_area_um2,988220
evb_group-span,excepted_endpoints,0
evb_group-span,exceptions,4
evb_group-span,hold_slack_ns,0.043465
evb_group-span,period_ns,9.708
evb_group-span,power_mw,25.894
evb_group-span,setup_slack_ns,0.138908
evb_group-span,synth_cells,16737
evb_group-span,timed_endpoints,18820
evb_group-span,wire_length_um,1.0558e+06
shilka_evb,bench_cycles,17392
shilka_evb,bench_event_mbyte_per_s,468
shilka_evb,bench_event_words,19756
shilka_evb,bench_event_words_per_out_cycle,0.936
shilka_evb,bench_events,120
shilka_evb,bench_events_per_kcycle,6.9
shilka_evb,bench_source_bytes,71336
shilka_evb,cell_area_um2,461400
shilka_evb,core_area_um2,5.11214e+06
shilka_evb,die_area_um2,5.15744e+06
shilka_evb,excepted_endpoints,722
shilka_evb,exceptions,18
shilka_evb,hold_slack_ns,0.049651
shilka_evb,max_delays_ns,107.708
shilka_evb,period_ns,9.708
shilka_evb,power_mw,125.372
shilka_evb,setup_slack_ns,0.717787
shilka_evb,synth_cells,13712
shilka_evb,timed_endpoints,17477
shilka_evb,wire_length_um,1.59047e+06
shilka_evb-power,bench_cycles,17392
shilka_evb-power,bench_event_mbyte_per_s,468
shilka_evb-power,bench_event_words,19756
shilka_evb-power,bench_event_words_per_out_cycle,0.936
shilka_evb-power,bench_events,120
shilka_evb-power,bench_events_per_kcycle,6.9
shilka_evb-power,bench_source_bytes,71336
shilka_evb-power,cell_area_um2,429757
shilka_evb-power,core_area_um2,5.11214e+06
shilka_evb-power,die_area_um2,5.15744e+06
shilka_evb-power,excepted_endpoints,722
shilka_evb-power,exceptions,18
shilka_evb-power,hold_slack_ns,0.06958
shilka_evb-power,max_delays_ns,107.708
shilka_evb-power,period_ns,9.708
shilka_evb-power,power_mw,100.853
shilka_evb-power,setup_slack_ns,0.631393
shilka_evb-power,synth_cells,13712
shilka_evb-power,timed_endpoints,17477
shilka_evb-power,wire_length_um,1.5739e+06
shilka_evb-span,bench_cycles,17392
shilka_evb-span,bench_event_mbyte_per_s,468
shilka_evb-span,bench_event_words,19756
shilka_evb-span,bench_event_words_per_out_cycle,0.936
shilka_evb-span,bench_events,120
shilka_evb-span,bench_events_per_kcycle,6.9
shilka_evb-span,bench_source_bytes,71336
shilka_evb-span,cell_area_um2,461400
shilka_evb-span,core_area_um2,5.11214e+06
shilka_evb-span,die_area_um2,5.15744e+06
shilka_evb-span,excepted_endpoints,722
shilka_evb-span,exceptions,18
shilka_evb-span,hold_slack_ns,0.045995
shilka_evb-span,max_delays_ns,107.708
shilka_evb-span,period_ns,9.708
shilka_evb-span,power_mw,125.422
shilka_evb-span,setup_slack_ns,0.717787
shilka_evb-span,synth_cells,13712
shilka_evb-span,timed_endpoints,17477
shilka_evb-span,wire_length_um,1.59047e+06
