name,figure,value
henan_hist,bench_cycles,2169
henan_hist,bench_increments_per_cycle,8
henan_hist,cell_area_um2,3786.06
henan_hist,core_area_um2,11776.1
henan_hist,die_area_um2,12259.6
henan_hist,excepted_endpoints,702
henan_hist,exceptions,12
henan_hist,hold_slack_ns,0.008153
henan_hist,increments_per_ns,7.20072
henan_hist,max_delays_ns,11.111
henan_hist,period_ns,1.111
henan_hist,power_mw,73.5473
henan_hist,setup_slack_ns,0.080123
henan_hist,synth_cells,17823
henan_hist,timed_endpoints,28052
henan_hist,wire_length_um,140510
henan_hist_1ghz,bench_cycles,2167
henan_hist_1ghz,bench_increments_per_cycle,8
henan_hist_1ghz,cell_area_um2,4053.74
henan_hist_1ghz,core_area_um2,11776.1
henan_hist_1ghz,die_area_um2,12259.6
henan_hist_1ghz,excepted_endpoints,644
henan_hist_1ghz,exceptions,12
henan_hist_1ghz,hold_slack_ns,0.009988
henan_hist_1ghz,increments_per_ns,8
henan_hist_1ghz,max_delays_ns,11
henan_hist_1ghz,period_ns,1
henan_hist_1ghz,power_mw,81.9219
henan_hist_1ghz,setup_slack_ns,0.074343
henan_hist_1ghz,synth_cells,18572
henan_hist_1ghz,timed_endpoints,28320
henan_hist_1ghz,wire_length_um,155692
henan_hist_1ghz_eco2,bench_cycles,2167
henan_hist_1ghz_eco2,bench_increments_per_cycle,8
henan_hist_1ghz_eco2,cell_area_um2,4053.74
henan_hist_1ghz_eco2,core_area_um2,11776.1
henan_hist_1ghz_eco2,die_area_um2,12259.6
henan_hist_1ghz_eco2,excepted_endpoints,646
henan_hist_1ghz_eco2,exceptions,12
henan_hist_1ghz_eco2,hold_slack_ns,0.009988
henan_hist_1ghz_eco2,increments_per_ns,8
henan_hist_1ghz_eco2,max_delays_ns,11
henan_hist_1ghz_eco2,period_ns,1
henan_hist_1ghz_eco2,power_mw,81.9224
henan_hist_1ghz_eco2,setup_slack_ns,0.074343
henan_hist_1ghz_eco2,synth_cells,18580
henan_hist_1ghz_eco2,timed_endpoints,28322
henan_hist_1ghz_eco2,wire_length_um,155757
henan_hist_compact,bench_cycles,2167
henan_hist_compact,bench_increments_per_cycle,8
henan_hist_compact,cell_area_um2,4030.01
henan_hist_compact,core_area_um2,9942.22
henan_hist_compact,die_area_um2,10386.9
henan_hist_compact,excepted_endpoints,646
henan_hist_compact,exceptions,12
henan_hist_compact,hold_slack_ns,0.012312
henan_hist_compact,increments_per_ns,8
henan_hist_compact,max_delays_ns,11
henan_hist_compact,period_ns,1
henan_hist_compact,power_mw,81.7968
henan_hist_compact,setup_slack_ns,0.08715
henan_hist_compact,synth_cells,18580
henan_hist_compact,timed_endpoints,28296
henan_hist_compact,wire_length_um,152802
henan_hist_compact_lp,bench_cycles,2167
henan_hist_compact_lp,bench_increments_per_cycle,8
henan_hist_compact_lp,cell_area_um2,4039.4
henan_hist_compact_lp,core_area_um2,9942.22
henan_hist_compact_lp,die_area_um2,10386.9
henan_hist_compact_lp,excepted_endpoints,646
henan_hist_compact_lp,exceptions,12
henan_hist_compact_lp,hold_slack_ns,0.00991
henan_hist_compact_lp,increments_per_ns,8
henan_hist_compact_lp,max_delays_ns,11
henan_hist_compact_lp,period_ns,1
henan_hist_compact_lp,power_mw,78.5855
henan_hist_compact_lp,setup_slack_ns,0.089493
henan_hist_compact_lp,synth_cells,18598
henan_hist_compact_lp,timed_endpoints,28328
henan_hist_compact_lp,wire_length_um,152102
henan_hist_eco1,bench_cycles,2169
henan_hist_eco1,bench_increments_per_cycle,8
henan_hist_eco1,cell_area_um2,3824.73
henan_hist_eco1,core_area_um2,11776.1
henan_hist_eco1,die_area_um2,12259.6
henan_hist_eco1,excepted_endpoints,644
henan_hist_eco1,exceptions,12
henan_hist_eco1,hold_slack_ns,0.008188
henan_hist_eco1,increments_per_ns,7.20072
henan_hist_eco1,max_delays_ns,11.111
henan_hist_eco1,period_ns,1.111
henan_hist_eco1,power_mw,73.701
henan_hist_eco1,setup_slack_ns,0.079992
henan_hist_eco1,synth_cells,18059
henan_hist_eco1,timed_endpoints,28104
henan_hist_eco1,wire_length_um,161762
henan_hist_rf64,bench_cycles,2167
henan_hist_rf64,bench_increments_per_cycle,8
henan_hist_rf64,cell_area_um2,4221.39
henan_hist_rf64,core_area_um2,11776.1
henan_hist_rf64,die_area_um2,12259.6
henan_hist_rf64,excepted_endpoints,646
henan_hist_rf64,exceptions,12
henan_hist_rf64,hold_slack_ns,0.010087
henan_hist_rf64,increments_per_ns,8
henan_hist_rf64,max_delays_ns,11
henan_hist_rf64,period_ns,1
henan_hist_rf64,power_mw,107.614
henan_hist_rf64,setup_slack_ns,0.096138
henan_hist_rf64,synth_cells,19168
henan_hist_rf64,timed_endpoints,30684
henan_hist_rf64,wire_length_um,189547
