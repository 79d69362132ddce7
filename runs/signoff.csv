name,figure,value
hdrp,bench_chroma_latency_cycles,7
hdrp,bench_luma_latency_cycles,7
hdrp,bench_param_load_cycles,600
hdrp,bench_pixels_per_cycle,2
hdrp,cell_area_um2,8229.01
hdrp,core_area_um2,25104.7
hdrp,die_area_um2,26505
hdrp,excepted_endpoints,0
hdrp,exceptions,2
hdrp,hold_slack_ns,0.010298
hdrp,period_ns,0.888
hdrp,power_mw,41.4096
hdrp,setup_slack_ns,0.013992
hdrp,synth_cells,57899
hdrp,timed_endpoints,31136
hdrp,wire_length_um,324746
