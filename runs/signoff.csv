name,figure,value
astern_cms,bench_latency_cycles,9
astern_cms,bench_pkts_per_kcycle,1000
astern_cms,cell_area_um2,6398.54
astern_cms,core_area_um2,27301
astern_cms,die_area_um2,28475.6
astern_cms,excepted_endpoints,20
astern_cms,exceptions,10
astern_cms,hold_slack_ns,0.00978
astern_cms,max_delays_ns,0.888
astern_cms,period_ns,0.888
astern_cms,power_mw,95.4944
astern_cms,setup_slack_ns,0.052766
astern_cms,synth_cells,30452
astern_cms,timed_endpoints,40874
astern_cms,wire_length_um,487392
