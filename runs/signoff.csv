name,figure,value
sgl_slice,bench_cpl_beat_aligned_per_kcycle,1000
sgl_slice,bench_cpl_beat_per_kcycle,1000
sgl_slice,bench_cpl_beat_shifted_per_kcycle,1000
sgl_slice,bench_dma_seg_per_kcycle,1000
sgl_slice,bench_slice_seg_per_kcycle,1000
sgl_slice,bench_xlt_dma_latency_max,8
sgl_slice,cell_area_um2,6857.67
sgl_slice,core_area_um2,16515.9
sgl_slice,die_area_um2,16797
sgl_slice,excepted_endpoints,0
sgl_slice,exceptions,2
sgl_slice,hold_slack_ns,0.010533
sgl_slice,period_ns,1
sgl_slice,power_mw,45.0192
sgl_slice,setup_slack_ns,0.065185
sgl_slice,synth_cells,41150
sgl_slice,timed_endpoints,38934
sgl_slice,wire_length_um,355470
sgl_walker,bench_cpl_beat_aligned_per_kcycle,1000
sgl_walker,bench_cpl_beat_per_kcycle,1000
sgl_walker,bench_cpl_beat_shifted_per_kcycle,1000
sgl_walker,bench_dma_seg_per_kcycle,1000
sgl_walker,bench_slice_seg_per_kcycle,1000
sgl_walker,bench_xlt_dma_latency_max,8
sgl_walker,cell_area_um2,7386.04
sgl_walker,core_area_um2,170802
sgl_walker,die_area_um2,171707
sgl_walker,excepted_endpoints,570
sgl_walker,exceptions,11
sgl_walker,hold_slack_ns,0.008871
sgl_walker,max_delays_ns,1
sgl_walker,multicycles,3
sgl_walker,period_ns,1
sgl_walker,power_mw,370.435
sgl_walker,setup_slack_ns,0.049159
sgl_walker,synth_cells,24771
sgl_walker,timed_endpoints,49368
sgl_walker,wire_length_um,851656
