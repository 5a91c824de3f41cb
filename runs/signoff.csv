name,figure,value
rfd,bench_lanes,3
rfd,bench_tiles_per_kcycle,750
rfd,cell_area_um2,15689.7
rfd,core_area_um2,28741.8
rfd,die_area_um2,29524.5
rfd,excepted_endpoints,872
rfd,exceptions,6
rfd,hold_slack_ns,0.00839
rfd,max_delays_ns,5.678
rfd,period_ns,0.678
rfd,power_mw,187.852
rfd,setup_slack_ns,0.019019
rfd,synth_cells,85174
rfd,throughput_pct,100
rfd,timed_endpoints,75182
rfd,wire_length_um,694388
rfd4,bench_lanes,4
rfd4,bench_tiles_per_kcycle,1000
rfd4,cell_area_um2,19593.2
rfd4,core_area_um2,34153.9
rfd4,die_area_um2,35006.6
rfd4,excepted_endpoints,872
rfd4,exceptions,6
rfd4,hold_slack_ns,0.005241
rfd4,max_delays_ns,5.678
rfd4,period_ns,0.678
rfd4,power_mw,205.536
rfd4,setup_slack_ns,0.022062
rfd4,synth_cells,111783
rfd4,throughput_pct,100
rfd4,timed_endpoints,84886
rfd4,wire_length_um,933218
rfd_eco,bench_lanes,3
rfd_eco,bench_tiles_per_kcycle,750
rfd_eco,cell_area_um2,15818
rfd_eco,core_area_um2,28741.8
rfd_eco,die_area_um2,29524.5
rfd_eco,excepted_endpoints,876
rfd_eco,exceptions,6
rfd_eco,hold_slack_ns,0.009142
rfd_eco,max_delays_ns,5.678
rfd_eco,period_ns,0.678
rfd_eco,power_mw,188.176
rfd_eco,setup_slack_ns,0.017901
rfd_eco,synth_cells,85167
rfd_eco,throughput_pct,100
rfd_eco,timed_endpoints,75188
rfd_eco,wire_length_um,699618
