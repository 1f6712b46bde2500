name,figure,value
xcorr_engine,bench_cycles_per_window,19459
xcorr_engine,bench_lanes,12
xcorr_engine,cell_area_um2,405615
xcorr_engine,core_area_um2,1.08856e+06
xcorr_engine,die_area_um2,1.10813e+06
xcorr_engine,excepted_endpoints,0
xcorr_engine,exceptions,4
xcorr_engine,hold_slack_ns,0.049254
xcorr_engine,period_ns,7.518
xcorr_engine,power_mw,26.5524
xcorr_engine,setup_slack_ns,0.270436
xcorr_engine,synth_cells,16713
xcorr_engine,timed_endpoints,21345
xcorr_engine,wire_length_um,1.16201e+06
xcorr_top,bench_cycles_per_window,19459
xcorr_top,bench_lanes,12
xcorr_top,cell_area_um2,915935
xcorr_top,core_area_um2,6.7802e+06
xcorr_top,die_area_um2,7.01266e+06
xcorr_top,excepted_endpoints,4432
xcorr_top,exceptions,26
xcorr_top,hold_slack_ns,0.056617
xcorr_top,lane_cycles_per_window,233508
xcorr_top,max_delays_ns,35.518
xcorr_top,period_ns,7.518
xcorr_top,power_mw,151.883
xcorr_top,setup_slack_ns,0.0378
xcorr_top,synth_cells,27944
xcorr_top,timed_endpoints,59193
xcorr_top,wire_length_um,4.08674e+06
xcorr_top-row_last,bench_cycles_per_window,19459
xcorr_top-row_last,bench_lanes,12
xcorr_top-row_last,cell_area_um2,915466
xcorr_top-row_last,core_area_um2,6.7802e+06
xcorr_top-row_last,die_area_um2,7.01266e+06
xcorr_top-row_last,excepted_endpoints,4534
xcorr_top-row_last,exceptions,26
xcorr_top-row_last,hold_slack_ns,0.055254
xcorr_top-row_last,lane_cycles_per_window,233508
xcorr_top-row_last,max_delays_ns,35.518
xcorr_top-row_last,period_ns,7.518
xcorr_top-row_last,power_mw,151.405
xcorr_top-row_last,setup_slack_ns,0.120176
xcorr_top-row_last,synth_cells,27944
xcorr_top-row_last,timed_endpoints,59196
xcorr_top-row_last,wire_length_um,4.10725e+06
