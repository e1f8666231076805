name,figure,value
deskew_partition,bench_cycles,24524
deskew_partition,cell_area_um2,480889
deskew_partition,core_area_um2,1.55839e+06
deskew_partition,die_area_um2,1.6175e+06
deskew_partition,excepted_endpoints,18
deskew_partition,exceptions,12
deskew_partition,hold_slack_ns,0.085236
deskew_partition,period_ns,8.696
deskew_partition,power_mw,15.3807
deskew_partition,setup_slack_ns,0.638829
deskew_partition,synth_cells,18908
deskew_partition,timed_endpoints,49247
deskew_partition,wire_length_um,1.95398e+06
deskew_top,bench_cycles,27091
deskew_top,bench_drain_words_per_kcycle,969
deskew_top,bench_stream_end_ns,212905
deskew_top,bench_stream_start_ns,1204
deskew_top,cell_area_um2,489155
deskew_top,core_area_um2,8.38047e+06
deskew_top,die_area_um2,8.54906e+06
deskew_top,excepted_endpoints,1300
deskew_top,exceptions,24
deskew_top,hold_slack_ns,0.10111
deskew_top,max_delays_ns,8
deskew_top,period_ns,8.696
deskew_top,power_mw,87.8949
deskew_top,setup_slack_ns,0.13109
deskew_top,synth_cells,20863
deskew_top,timed_endpoints,41569
deskew_top,wire_length_um,3.99628e+06
