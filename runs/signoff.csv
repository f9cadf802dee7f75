name,figure,value
cbca,bench_flush_cycles,148036
cbca,bench_lanes,2
cbca,bench_latency_cycles,179842
cbca,bench_line_cycles,25600
cbca,bench_pixel_cycles,32
cbca,cell_area_um2,12860.6
cbca,core_area_um2,82789
cbca,die_area_um2,85314.9
cbca,excepted_endpoints,432
cbca,exceptions,24
cbca,frame_rate_at_four_lanes,160.823
cbca,hold_slack_ns,0.006204
cbca,latency_over_budget_cycles,-62
cbca,max_delays_ns,1
cbca,period_ns,1
cbca,pixel_rate,64
cbca,power_mw,117.791
cbca,setup_slack_ns,0.041605
cbca,synth_cells,77282
cbca,timed_endpoints,72358
cbca,wire_length_um,867353
