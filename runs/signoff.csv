name,figure,value
cbca,bench_flush_cycles,148036
cbca,bench_lanes,2
cbca,bench_latency_cycles,179842
cbca,bench_line_cycles,25600
cbca,bench_pixel_cycles,32
cbca,cell_area_um2,12859.9
cbca,core_area_um2,82789
cbca,die_area_um2,85314.9
cbca,excepted_endpoints,436
cbca,exceptions,24
cbca,frame_rate_at_four_lanes,160.823
cbca,hold_slack_ns,0.003923
cbca,latency_over_budget_cycles,-62
cbca,max_delays_ns,1
cbca,period_ns,1
cbca,pixel_rate,64
cbca,power_mw,118.273
cbca,setup_slack_ns,0.037438
cbca,synth_cells,77242
cbca,timed_endpoints,72340
cbca,wire_length_um,886011
