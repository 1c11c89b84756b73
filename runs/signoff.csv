name,figure,value
ptu-reva,bench_anchor_update_cycles,32
ptu-reva,bench_first_pair_cycles,8
ptu-reva,bench_pass_fill_cycles,77
ptu-reva,bench_stream_cycles,1024
ptu-reva,cell_area_um2,926311
ptu-reva,core_area_um2,5.51869e+06
ptu-reva,die_area_um2,5.55076e+06
ptu-reva,excepted_endpoints,23236
ptu-reva,exceptions,12
ptu-reva,hold_slack_ns,-0.063293
ptu-reva,max_delays_ns,12
ptu-reva,period_ns,12
ptu-reva,power_mw,169.037
ptu-reva,setup_slack_ns,-0.333969
ptu-reva,synth_cells,63376
ptu-reva,timed_endpoints,87466
ptu-reva,wire_length_um,5.71943e+06
ptu-revb,bench_anchor_update_cycles,32
ptu-revb,bench_first_pair_cycles,8
ptu-revb,bench_pass_fill_cycles,77
ptu-revb,bench_stream_cycles,1024
ptu-revb,cell_area_um2,908855
ptu-revb,core_area_um2,5.37817e+06
ptu-revb,die_area_um2,5.41007e+06
ptu-revb,excepted_endpoints,23288
ptu-revb,exceptions,12
ptu-revb,hold_slack_ns,0.02125
ptu-revb,max_delays_ns,12
ptu-revb,period_ns,12
ptu-revb,power_mw,169.484
ptu-revb,setup_slack_ns,-0.511246
ptu-revb,synth_cells,72479
ptu-revb,timed_endpoints,87492
ptu-revb,wire_length_um,5.67558e+06
