name,figure,value
mbc,bench_band_pixels_per_kcycle,736.2
mbc,bench_latency_cycles,18
mbc,bench_pixels_per_kcycle,800
mbc,cell_area_um2,9092.45
mbc,core_area_um2,62495.7
mbc,die_area_um2,63601.5
mbc,excepted_endpoints,3592
mbc,exceptions,16
mbc,hold_slack_ns,0.007757
mbc,max_delays_ns,5
mbc,period_ns,1
mbc,power_mw,77.7529
mbc,setup_slack_ns,0.037372
mbc,synth_cells,48691
mbc,timed_endpoints,52758
mbc,wire_length_um,676366
mbc_1g2,bench_band_pixels_per_kcycle,735.9
mbc_1g2,bench_latency_cycles,22
mbc_1g2,bench_pixels_per_kcycle,800
mbc_1g2,cell_area_um2,9917.68
mbc_1g2,core_area_um2,62495.7
mbc_1g2,die_area_um2,63601.5
mbc_1g2,excepted_endpoints,3652
mbc_1g2,exceptions,16
mbc_1g2,hold_slack_ns,0.008838
mbc_1g2,max_delays_ns,5.8333
mbc_1g2,period_ns,0.8333
mbc_1g2,power_mw,93.5282
mbc_1g2,setup_slack_ns,0.01559
mbc_1g2,synth_cells,53676
mbc_1g2,timed_endpoints,56042
mbc_1g2,wire_length_um,682724
mbc_eco1,bench_band_pixels_per_kcycle,736.2
mbc_eco1,bench_latency_cycles,18
mbc_eco1,bench_pixels_per_kcycle,800
mbc_eco1,cell_area_um2,9092.45
mbc_eco1,core_area_um2,62495.7
mbc_eco1,die_area_um2,63601.5
mbc_eco1,excepted_endpoints,3592
mbc_eco1,exceptions,16
mbc_eco1,hold_slack_ns,0.007762
mbc_eco1,max_delays_ns,5
mbc_eco1,period_ns,1
mbc_eco1,power_mw,77.7534
mbc_eco1,setup_slack_ns,0.037372
mbc_eco1,synth_cells,48935
mbc_eco1,timed_endpoints,52758
mbc_eco1,wire_length_um,676877
mbc_pair,cell_area_um2,131.862
mbc_pair,core_area_um2,138340
mbc_pair,die_area_um2,139968
mbc_pair,excepted_endpoints,16
mbc_pair,exceptions,8
mbc_pair,hold_slack_ns,-0.21317
mbc_pair,max_delays_ns,5
mbc_pair,period_ns,1
mbc_pair,power_mw,155.664
mbc_pair,setup_slack_ns,-0.233547
mbc_pair,synth_cells,0
mbc_pair,timed_endpoints,3334
mbc_pair,wire_length_um,29903.7
mbc_pair_1g2,cell_area_um2,131.891
mbc_pair_1g2,core_area_um2,138340
mbc_pair_1g2,die_area_um2,139968
mbc_pair_1g2,excepted_endpoints,16
mbc_pair_1g2,exceptions,8
mbc_pair_1g2,hold_slack_ns,-0.240789
mbc_pair_1g2,max_delays_ns,4.8333
mbc_pair_1g2,period_ns,0.8333
mbc_pair_1g2,power_mw,187.236
mbc_pair_1g2,setup_slack_ns,-0.235868
mbc_pair_1g2,synth_cells,0
mbc_pair_1g2,timed_endpoints,3334
mbc_pair_1g2,wire_length_um,29902.7
mbc_pair_eco1,cell_area_um2,131.862
mbc_pair_eco1,core_area_um2,138340
mbc_pair_eco1,die_area_um2,139968
mbc_pair_eco1,excepted_endpoints,16
mbc_pair_eco1,exceptions,8
mbc_pair_eco1,hold_slack_ns,-0.21317
mbc_pair_eco1,max_delays_ns,5
mbc_pair_eco1,period_ns,1
mbc_pair_eco1,power_mw,155.665
mbc_pair_eco1,setup_slack_ns,-0.233547
mbc_pair_eco1,synth_cells,0
mbc_pair_eco1,timed_endpoints,3334
mbc_pair_eco1,wire_length_um,29903.7
mbc_pair_r4,cell_area_um2,132.007
mbc_pair_r4,core_area_um2,165512
mbc_pair_r4,die_area_um2,167290
mbc_pair_r4,excepted_endpoints,16
mbc_pair_r4,exceptions,8
mbc_pair_r4,hold_slack_ns,-0.240172
mbc_pair_r4,max_delays_ns,5
mbc_pair_r4,period_ns,1
mbc_pair_r4,power_mw,196.411
mbc_pair_r4,setup_slack_ns,-0.293033
mbc_pair_r4,synth_cells,0
mbc_pair_r4,timed_endpoints,3334
mbc_pair_r4,wire_length_um,27275.9
mbc_r4,bench_band_pixels_per_kcycle,717.6
mbc_r4,bench_latency_cycles,18
mbc_r4,bench_pixels_per_kcycle,800
mbc_r4,cell_area_um2,11138.2
mbc_r4,core_area_um2,75447.4
mbc_r4,die_area_um2,76665.1
mbc_r4,excepted_endpoints,3596
mbc_r4,exceptions,16
mbc_r4,hold_slack_ns,0.008322
mbc_r4,max_delays_ns,5
mbc_r4,period_ns,1
mbc_r4,power_mw,98.1269
mbc_r4,setup_slack_ns,0.05158
mbc_r4,synth_cells,60614
mbc_r4,timed_endpoints,60352
mbc_r4,wire_length_um,931621
