name,figure,value
sgl_slice,bench_cpl_beat_per_kcycle,1000
sgl_slice,bench_dma_seg_per_kcycle,1000
sgl_slice,bench_slice_seg_per_kcycle,999
sgl_slice,bench_xlt_dma_latency_max,8
sgl_slice,cell_area_um2,5967.33
sgl_slice,core_area_um2,15960.7
sgl_slice,die_area_um2,16237.2
sgl_slice,excepted_endpoints,0
sgl_slice,exceptions,2
sgl_slice,hold_slack_ns,0.010022
sgl_slice,period_ns,1
sgl_slice,power_mw,42.9023
sgl_slice,setup_slack_ns,0.059957
sgl_slice,synth_cells,36886
sgl_slice,timed_endpoints,34122
sgl_slice,wire_length_um,311653
