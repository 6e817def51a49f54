name,figure,value
mbc,bench_band_pixels_per_kcycle,736.2
mbc,bench_latency_cycles,18
mbc,bench_pixels_per_kcycle,800
mbc,cell_area_um2,9128.99
mbc,core_area_um2,62495.7
mbc,die_area_um2,63601.5
mbc,excepted_endpoints,3268
mbc,exceptions,16
mbc,hold_slack_ns,0.007426
mbc,max_delays_ns,5
mbc,period_ns,1
mbc,power_mw,77.6328
mbc,setup_slack_ns,0.033966
mbc,synth_cells,47476
mbc,timed_endpoints,52442
mbc,wire_length_um,642378
