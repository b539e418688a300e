name,figure,value
dcmp_chan,bench_cycles,1834
dcmp_chan,bench_hit_issue_cycles,7
dcmp_chan,bench_host_gbps,57.606
dcmp_chan,cell_area_um2,5226.27
dcmp_chan,core_area_um2,11183.4
dcmp_chan,die_area_um2,11654.4
dcmp_chan,excepted_endpoints,42
dcmp_chan,exceptions,14
dcmp_chan,hold_slack_ns,0.003424
dcmp_chan,max_delays_ns,1
dcmp_chan,period_ns,1.111
dcmp_chan,power_mw,36.5091
dcmp_chan,setup_slack_ns,0.018678
dcmp_chan,synth_cells,36503
dcmp_chan,timed_endpoints,23825
dcmp_chan,wire_length_um,246822
dcmp_top,bench_cycles,1834
dcmp_top,bench_hit_issue_cycles,7
dcmp_top,bench_host_gbps,57.606
dcmp_top,cell_area_um2,7009.1
dcmp_top,core_area_um2,93692.4
dcmp_top,die_area_um2,95055.4
dcmp_top,excepted_endpoints,48
dcmp_top,exceptions,9
dcmp_top,hold_slack_ns,-0.136799
dcmp_top,max_delays_ns,1
dcmp_top,period_ns,1.111
dcmp_top,power_mw,220.91
dcmp_top,setup_slack_ns,0.006509
dcmp_top,synth_cells,32068
dcmp_top,timed_endpoints,38106
dcmp_top,wire_length_um,852734
