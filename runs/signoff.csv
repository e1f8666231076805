name,figure,value
deskew_partition,bench_cycles,24524
deskew_partition,cell_area_um2,469124
deskew_partition,core_area_um2,1.53662e+06
deskew_partition,die_area_um2,1.59523e+06
deskew_partition,excepted_endpoints,18
deskew_partition,exceptions,12
deskew_partition,hold_slack_ns,0.092076
deskew_partition,period_ns,8.696
deskew_partition,power_mw,14.5332
deskew_partition,setup_slack_ns,0.324257
deskew_partition,synth_cells,18664
deskew_partition,timed_endpoints,48599
deskew_partition,wire_length_um,2.02304e+06
deskew_top,bench_cycles,26978
deskew_top,bench_drain_words_per_kcycle,969
deskew_top,bench_stream_end_ns,212905
deskew_top,bench_stream_start_ns,1204
deskew_top,cell_area_um2,393560
deskew_top,core_area_um2,8.26986e+06
deskew_top,die_area_um2,8.43662e+06
deskew_top,excepted_endpoints,1198
deskew_top,exceptions,24
deskew_top,hold_slack_ns,0.096236
deskew_top,max_delays_ns,8
deskew_top,period_ns,8.696
deskew_top,power_mw,80.7216
deskew_top,setup_slack_ns,0.274711
deskew_top,synth_cells,16610
deskew_top,timed_endpoints,36762
deskew_top,wire_length_um,3.72767e+06
deskew_top_eco,bench_cycles,27091
deskew_top_eco,bench_drain_words_per_kcycle,969
deskew_top_eco,bench_stream_end_ns,212905
deskew_top_eco,bench_stream_start_ns,1204
deskew_top_eco,cell_area_um2,397087
deskew_top_eco,core_area_um2,8.26986e+06
deskew_top_eco,die_area_um2,8.43662e+06
deskew_top_eco,excepted_endpoints,1294
deskew_top_eco,exceptions,24
deskew_top_eco,hold_slack_ns,0.06983
deskew_top_eco,max_delays_ns,8
deskew_top_eco,period_ns,8.696
deskew_top_eco,power_mw,80.826
deskew_top_eco,setup_slack_ns,0.272472
deskew_top_eco,synth_cells,16900
deskew_top_eco,timed_endpoints,36962
deskew_top_eco,wire_length_um,3.75458e+06
