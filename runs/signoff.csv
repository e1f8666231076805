name,figure,value
deskew_partition,bench_cycles,24524
deskew_partition,cell_area_um2,470947
deskew_partition,core_area_um2,1.55349e+06
deskew_partition,die_area_um2,1.61249e+06
deskew_partition,excepted_endpoints,18
deskew_partition,exceptions,12
deskew_partition,hold_slack_ns,0.088518
deskew_partition,period_ns,8.696
deskew_partition,power_mw,14.5659
deskew_partition,setup_slack_ns,0.176128
deskew_partition,synth_cells,18664
deskew_partition,timed_endpoints,48599
deskew_partition,wire_length_um,1.96085e+06
deskew_top,bench_cycles,26978
deskew_top,bench_drain_words_per_kcycle,969
deskew_top,bench_stream_end_ns,212905
deskew_top,bench_stream_start_ns,1204
deskew_top,cell_area_um2,404762
deskew_top,core_area_um2,8.35558e+06
deskew_top,die_area_um2,8.52376e+06
deskew_top,excepted_endpoints,1192
deskew_top,exceptions,24
deskew_top,hold_slack_ns,0.070493
deskew_top,max_delays_ns,8
deskew_top,period_ns,8.696
deskew_top,power_mw,80.1791
deskew_top,setup_slack_ns,0.513086
deskew_top,synth_cells,16610
deskew_top,timed_endpoints,36759
deskew_top,wire_length_um,3.43958e+06
