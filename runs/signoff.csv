name,figure,value
astern_cms,bench_latency_cycles,9
astern_cms,bench_pkts_per_kcycle,1000
astern_cms,cell_area_um2,6398.54
astern_cms,core_area_um2,27301
astern_cms,die_area_um2,28475.6
astern_cms,excepted_endpoints,20
astern_cms,exceptions,9
astern_cms,hold_slack_ns,0.00978
astern_cms,max_delays_ns,0.888
astern_cms,period_ns,0.888
astern_cms,power_mw,95.4944
astern_cms,setup_slack_ns,0.052766
astern_cms,synth_cells,30452
astern_cms,timed_endpoints,50216
astern_cms,wire_length_um,487392
astern_cms_eco_a,bench_latency_cycles,9
astern_cms_eco_a,bench_pkts_per_kcycle,1000
astern_cms_eco_a,cell_area_um2,6399.13
astern_cms_eco_a,core_area_um2,27301
astern_cms_eco_a,die_area_um2,28475.6
astern_cms_eco_a,eco_cells,5
astern_cms_eco_a,excepted_endpoints,20
astern_cms_eco_a,exceptions,9
astern_cms_eco_a,hold_slack_ns,0.009569
astern_cms_eco_a,max_delays_ns,0.888
astern_cms_eco_a,period_ns,0.888
astern_cms_eco_a,power_mw,95.1506
astern_cms_eco_a,setup_slack_ns,0.052766
astern_cms_eco_a,synth_cells,30333
astern_cms_eco_a,timed_endpoints,50221
astern_cms_eco_a,wire_length_um,487663
astern_cms_eco_a_metal,bench_latency_cycles,9
astern_cms_eco_a_metal,bench_pkts_per_kcycle,1000
astern_cms_eco_a_metal,cell_area_um2,6398.54
astern_cms_eco_a_metal,core_area_um2,27301
astern_cms_eco_a_metal,die_area_um2,28475.6
astern_cms_eco_a_metal,excepted_endpoints,20
astern_cms_eco_a_metal,exceptions,9
astern_cms_eco_a_metal,hold_slack_ns,0.00978
astern_cms_eco_a_metal,max_delays_ns,0.888
astern_cms_eco_a_metal,metal_only_cells,0
astern_cms_eco_a_metal,period_ns,0.888
astern_cms_eco_a_metal,power_mw,95.1485
astern_cms_eco_a_metal,setup_slack_ns,0.052766
astern_cms_eco_a_metal,synth_cells,30333
astern_cms_eco_a_metal,timed_endpoints,50221
astern_cms_eco_a_metal,wire_length_um,487554
astern_cms_eco_b,bench_latency_cycles,9
astern_cms_eco_b,bench_pkts_per_kcycle,1000
astern_cms_eco_b,cell_area_um2,6402.49
astern_cms_eco_b,core_area_um2,27301
astern_cms_eco_b,die_area_um2,28475.6
astern_cms_eco_b,eco_cells,36
astern_cms_eco_b,excepted_endpoints,20
astern_cms_eco_b,exceptions,9
astern_cms_eco_b,hold_slack_ns,0.00978
astern_cms_eco_b,max_delays_ns,0.888
astern_cms_eco_b,period_ns,0.888
astern_cms_eco_b,power_mw,95.5036
astern_cms_eco_b,setup_slack_ns,0.052766
astern_cms_eco_b,synth_cells,30350
astern_cms_eco_b,timed_endpoints,50241
astern_cms_eco_b,wire_length_um,488212
astern_cms_lp,bench_latency_cycles,9
astern_cms_lp,bench_pkts_per_kcycle,1000
astern_cms_lp,cell_area_um2,6349.55
astern_cms_lp,core_area_um2,27301
astern_cms_lp,die_area_um2,28475.6
astern_cms_lp,excepted_endpoints,20
astern_cms_lp,exceptions,9
astern_cms_lp,hold_slack_ns,0.010707
astern_cms_lp,max_delays_ns,0.888
astern_cms_lp,period_ns,0.888
astern_cms_lp,power_mw,91.8815
astern_cms_lp,setup_slack_ns,0.044223
astern_cms_lp,synth_cells,30405
astern_cms_lp,timed_endpoints,50216
astern_cms_lp,wire_length_um,506014
astern_cms_lp_eco_ab,bench_latency_cycles,9
astern_cms_lp_eco_ab,bench_pkts_per_kcycle,1000
astern_cms_lp_eco_ab,cell_area_um2,6354.88
astern_cms_lp_eco_ab,core_area_um2,27301
astern_cms_lp_eco_ab,die_area_um2,28475.6
astern_cms_lp_eco_ab,eco_cells,8
astern_cms_lp_eco_ab,excepted_endpoints,20
astern_cms_lp_eco_ab,exceptions,9
astern_cms_lp_eco_ab,hold_slack_ns,0.010708
astern_cms_lp_eco_ab,max_delays_ns,0.888
astern_cms_lp_eco_ab,period_ns,0.888
astern_cms_lp_eco_ab,power_mw,91.558
astern_cms_lp_eco_ab,setup_slack_ns,0.056758
astern_cms_lp_eco_ab,synth_cells,30455
astern_cms_lp_eco_ab,timed_endpoints,50246
astern_cms_lp_eco_ab,wire_length_um,506861
astern_cms_lp_eco_b,bench_latency_cycles,9
astern_cms_lp_eco_b,bench_pkts_per_kcycle,1000
astern_cms_lp_eco_b,cell_area_um2,6354.14
astern_cms_lp_eco_b,core_area_um2,27301
astern_cms_lp_eco_b,die_area_um2,28475.6
astern_cms_lp_eco_b,eco_cells,40
astern_cms_lp_eco_b,excepted_endpoints,20
astern_cms_lp_eco_b,exceptions,9
astern_cms_lp_eco_b,hold_slack_ns,0.010708
astern_cms_lp_eco_b,max_delays_ns,0.888
astern_cms_lp_eco_b,period_ns,0.888
astern_cms_lp_eco_b,power_mw,91.8945
astern_cms_lp_eco_b,setup_slack_ns,0.056758
astern_cms_lp_eco_b,synth_cells,30476
astern_cms_lp_eco_b,timed_endpoints,50241
astern_cms_lp_eco_b,wire_length_um,506652
astern_cms_r4,bench_latency_cycles,9
astern_cms_r4,bench_pkts_per_kcycle,1000
astern_cms_r4,cell_area_um2,4416.33
astern_cms_r4,core_area_um2,18292.1
astern_cms_r4,die_area_um2,19256.7
astern_cms_r4,excepted_endpoints,20
astern_cms_r4,exceptions,9
astern_cms_r4,hold_slack_ns,0.005943
astern_cms_r4,max_delays_ns,0.888
astern_cms_r4,period_ns,0.888
astern_cms_r4,power_mw,64.4854
astern_cms_r4,setup_slack_ns,0.111416
astern_cms_r4,synth_cells,20273
astern_cms_r4,timed_endpoints,34703
astern_cms_r4,wire_length_um,358512
astern_cms_s1250,bench_latency_cycles,9
astern_cms_s1250,bench_pkts_per_kcycle,1000
astern_cms_s1250,cell_area_um2,6437.35
astern_cms_s1250,core_area_um2,27301
astern_cms_s1250,die_area_um2,28475.6
astern_cms_s1250,excepted_endpoints,20
astern_cms_s1250,exceptions,9
astern_cms_s1250,hold_slack_ns,0.009314
astern_cms_s1250,max_delays_ns,0.8
astern_cms_s1250,period_ns,0.8
astern_cms_s1250,power_mw,105.763
astern_cms_s1250,setup_slack_ns,0.035699
astern_cms_s1250,synth_cells,30449
astern_cms_s1250,timed_endpoints,50216
astern_cms_s1250,wire_length_um,485786
