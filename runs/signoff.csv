name,figure,value
ptu-reva,bench_anchor_update_cycles,32
ptu-reva,bench_first_pair_cycles,8
ptu-reva,bench_pass_fill_cycles,77
ptu-reva,bench_stream_cycles,1024
ptu-reva,cell_area_um2,922512
ptu-reva,core_area_um2,5.51545e+06
ptu-reva,die_area_um2,5.5475e+06
ptu-reva,excepted_endpoints,22992
ptu-reva,exceptions,12
ptu-reva,hold_slack_ns,-0.060949
ptu-reva,max_delays_ns,12
ptu-reva,period_ns,12
ptu-reva,power_mw,168.6
ptu-reva,setup_slack_ns,0.03514
ptu-reva,synth_cells,63052
ptu-reva,timed_endpoints,87466
ptu-reva,wire_length_um,5.72891e+06
ptu-revb,bench_anchor_update_cycles,32
ptu-revb,bench_first_pair_cycles,8
ptu-revb,bench_pass_fill_cycles,77
ptu-revb,bench_stream_cycles,1024
ptu-revb,cell_area_um2,913307
ptu-revb,core_area_um2,5.37501e+06
ptu-revb,die_area_um2,5.4069e+06
ptu-revb,excepted_endpoints,22998
ptu-revb,exceptions,12
ptu-revb,hold_slack_ns,-0.325375
ptu-revb,max_delays_ns,12
ptu-revb,period_ns,12
ptu-revb,power_mw,170.056
ptu-revb,setup_slack_ns,-0.133559
ptu-revb,synth_cells,72151
ptu-revb,timed_endpoints,87469
ptu-revb,wire_length_um,5.73383e+06
