name,figure,value
searcher,bench_lost_counts,0
searcher,bench_result_latency_cycles,122
searcher,bench_spectra_per_row,2
searcher,cell_area_um2,2701.06
searcher,core_area_um2,9126.7
searcher,die_area_um2,9974.21
searcher,excepted_endpoints,0
searcher,exceptions,2
searcher,hold_slack_ns,0.00979
searcher,period_ns,1
searcher,power_mw,13.3547
searcher,setup_slack_ns,0.043508
searcher,synth_cells,20822
searcher,timed_endpoints,7782
searcher,wire_length_um,128868
tile,bench_lost_counts,0
tile,bench_result_latency_cycles,122
tile,bench_spectra_per_row,2
tile,cell_area_um2,1641.72
tile,core_area_um2,6532.76
tile,die_area_um2,7259.66
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.010588
tile,period_ns,1
tile,power_mw,18.6299
tile,setup_slack_ns,0.144285
tile,synth_cells,11948
tile,timed_endpoints,6414
tile,wire_length_um,92224.7
tile-eco,bench_lost_counts,0
tile-eco,bench_result_latency_cycles,122
tile-eco,bench_spectra_per_row,2
tile-eco,cell_area_um2,1658.29
tile-eco,core_area_um2,6532.76
tile-eco,die_area_um2,7259.66
tile-eco,excepted_endpoints,0
tile-eco,exceptions,2
tile-eco,hold_slack_ns,0.010588
tile-eco,period_ns,1
tile-eco,power_mw,18.6681
tile-eco,setup_slack_ns,0.097391
tile-eco,synth_cells,12410
tile-eco,timed_endpoints,6414
tile-eco,wire_length_um,93189.3
