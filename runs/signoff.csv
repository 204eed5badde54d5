name,figure,value
evb_group,bench_append_cycles_per_line,2
evb_group,bench_cycles,15549
evb_group,bench_walk_cycles_per_line,2
evb_group,bench_walk_latency_cycles,5
evb_group,cell_area_um2,356277
evb_group,core_area_um2,971252
evb_group,die_area_um2,988220
evb_group,excepted_endpoints,0
evb_group,exceptions,4
evb_group,hold_slack_ns,0.04278
evb_group,period_ns,9.708
evb_group,power_mw,20.9336
evb_group,setup_slack_ns,0.421859
evb_group,synth_cells,17662
evb_group,timed_endpoints,18844
evb_group,wire_length_um,1.05065e+06
shilka_evb,bench_cycles,17392
shilka_evb,bench_event_mbyte_per_s,468
shilka_evb,bench_event_words,19756
shilka_evb,bench_event_words_per_out_cycle,0.936
shilka_evb,bench_events,120
shilka_evb,bench_events_per_kcycle,6.9
shilka_evb,bench_source_bytes,71336
shilka_evb,cell_area_um2,436686
shilka_evb,core_area_um2,5.11214e+06
shilka_evb,die_area_um2,5.15744e+06
shilka_evb,excepted_endpoints,722
shilka_evb,exceptions,18
shilka_evb,hold_slack_ns,0.068647
shilka_evb,max_delays_ns,107.708
shilka_evb,period_ns,9.708
shilka_evb,power_mw,100.98
shilka_evb,setup_slack_ns,1.17406
shilka_evb,synth_cells,13675
shilka_evb,timed_endpoints,17315
shilka_evb,wire_length_um,1.58767e+06
