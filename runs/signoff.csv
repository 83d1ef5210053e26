name,figure,value
mrd,bench_sector_cycles,33340
mrd,bench_window_end_ns,121374
mrd,bench_window_start_ns,11394
mrd,cell_area_um2,7973.7
mrd,core_area_um2,21796.4
mrd,die_area_um2,23090.6
mrd,excepted_endpoints,152
mrd,exceptions,10
mrd,hold_slack_ns,0.00492
mrd,max_delays_ns,1.111
mrd,period_ns,1.111
mrd,power_mw,20.9364
mrd,setup_slack_ns,0.008971
mrd,synth_cells,56012
mrd,timed_endpoints,30944
mrd,wire_length_um,399583
