name,figure,value
ptu-reva,bench_anchor_update_cycles,16.098
ptu-reva,bench_first_pair_cycles,8
ptu-reva,bench_stream_cycles,1024
ptu-reva,cell_area_um2,864499
ptu-reva,core_area_um2,4.36979e+06
ptu-reva,die_area_um2,4.39835e+06
ptu-reva,excepted_endpoints,23212
ptu-reva,exceptions,12
ptu-reva,hold_slack_ns,-0.405615
ptu-reva,max_delays_ns,12
ptu-reva,period_ns,12
ptu-reva,power_mw,165.925
ptu-reva,setup_slack_ns,-8.10717
ptu-reva,synth_cells,91982
ptu-reva,timed_endpoints,87482
ptu-reva,wire_length_um,6.54161e+06
