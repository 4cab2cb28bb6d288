name,figure,value
tce_clip,bench_clipped_gbps,392.8
tce_clip,bench_cycles,10854
tce_clip,bench_desc1k_gbps,800
tce_clip,bench_idle_end_ns,6934.1
tce_clip,bench_idle_start_ns,5654.1
tce_clip,bench_joined64_gbps,800
tce_clip,bench_offset64_gbps,800
tce_clip,bench_pitch128_gbps,536
tce_clip,bench_pitch160_gbps,665.6
tce_clip,bench_pitch96_gbps,616
tce_clip,bench_planes_gbps,665.6
tce_clip,bench_port_gbps,741.6
tce_clip,bench_reads1k_gbps,800
tce_clip,bench_rows160_gbps,800
tce_clip,bench_rows80_gbps,780.8
tce_clip,bench_stall_gbps,800
tce_clip,bench_start96_gbps,752
tce_clip,bench_strided_gbps,496
tce_clip,bench_unaligned_gbps,758
tce_clip,bench_window_end_ns,4357.8
tce_clip,bench_window_start_ns,3077.4
tce_clip,cell_area_um2,11168.4
tce_clip,core_area_um2,27605.3
tce_clip,die_area_um2,28404.9
tce_clip,excepted_endpoints,0
tce_clip,exceptions,1
tce_clip,hold_slack_ns,0.004823
tce_clip,period_ns,0.64
tce_clip,power_mw,44.6454
tce_clip,setup_slack_ns,0.011875
tce_clip,synth_cells,58383
tce_clip,timed_endpoints,66824
tce_clip,wire_length_um,554902
tce_clip_rev2,bench_clipped_gbps,392.8
tce_clip_rev2,bench_cycles,10854
tce_clip_rev2,bench_desc1k_gbps,800
tce_clip_rev2,bench_idle_end_ns,6934.1
tce_clip_rev2,bench_idle_start_ns,5654.1
tce_clip_rev2,bench_joined64_gbps,800
tce_clip_rev2,bench_offset64_gbps,800
tce_clip_rev2,bench_pitch128_gbps,536
tce_clip_rev2,bench_pitch160_gbps,665.6
tce_clip_rev2,bench_pitch96_gbps,616
tce_clip_rev2,bench_planes_gbps,665.6
tce_clip_rev2,bench_port_gbps,741.6
tce_clip_rev2,bench_reads1k_gbps,800
tce_clip_rev2,bench_rows160_gbps,800
tce_clip_rev2,bench_rows80_gbps,780.8
tce_clip_rev2,bench_stall_gbps,800
tce_clip_rev2,bench_start96_gbps,752
tce_clip_rev2,bench_strided_gbps,496
tce_clip_rev2,bench_unaligned_gbps,758
tce_clip_rev2,bench_window_end_ns,4357.8
tce_clip_rev2,bench_window_start_ns,3077.4
tce_clip_rev2,cell_area_um2,11318.7
tce_clip_rev2,core_area_um2,23376.1
tce_clip_rev2,die_area_um2,24138
tce_clip_rev2,excepted_endpoints,0
tce_clip_rev2,exceptions,1
tce_clip_rev2,hold_slack_ns,0.002515
tce_clip_rev2,period_ns,0.64
tce_clip_rev2,power_mw,44.743
tce_clip_rev2,setup_slack_ns,0.019353
tce_clip_rev2,synth_cells,58383
tce_clip_rev2,timed_endpoints,66824
tce_clip_rev2,wire_length_um,520829
tce_slice,bench_clipped_gbps,392.8
tce_slice,bench_cycles,10854
tce_slice,bench_desc1k_gbps,800
tce_slice,bench_idle_end_ns,6934.1
tce_slice,bench_idle_start_ns,5654.1
tce_slice,bench_joined64_gbps,800
tce_slice,bench_offset64_gbps,800
tce_slice,bench_pitch128_gbps,536
tce_slice,bench_pitch160_gbps,665.6
tce_slice,bench_pitch96_gbps,616
tce_slice,bench_planes_gbps,665.6
tce_slice,bench_port_gbps,741.6
tce_slice,bench_reads1k_gbps,800
tce_slice,bench_rows160_gbps,800
tce_slice,bench_rows80_gbps,780.8
tce_slice,bench_stall_gbps,800
tce_slice,bench_start96_gbps,752
tce_slice,bench_strided_gbps,496
tce_slice,bench_unaligned_gbps,758
tce_slice,bench_window_end_ns,4357.8
tce_slice,bench_window_start_ns,3077.4
tce_slice,cell_area_um2,15076.9
tce_slice,core_area_um2,37077.1
tce_slice,die_area_um2,37948.4
tce_slice,excepted_endpoints,0
tce_slice,exceptions,1
tce_slice,hold_slack_ns,0.002946
tce_slice,period_ns,0.64
tce_slice,power_mw,175.441
tce_slice,setup_slack_ns,0.016842
tce_slice,synth_cells,66550
tce_slice,timed_endpoints,106600
tce_slice,wire_length_um,807676
tce_top,bench_clipped_gbps,392.8
tce_top,bench_cycles,10854
tce_top,bench_desc1k_gbps,800
tce_top,bench_idle_end_ns,6934.1
tce_top,bench_idle_start_ns,5654.1
tce_top,bench_joined64_gbps,800
tce_top,bench_offset64_gbps,800
tce_top,bench_pitch128_gbps,536
tce_top,bench_pitch160_gbps,665.6
tce_top,bench_pitch96_gbps,616
tce_top,bench_planes_gbps,665.6
tce_top,bench_port_gbps,741.6
tce_top,bench_reads1k_gbps,800
tce_top,bench_rows160_gbps,800
tce_top,bench_rows80_gbps,780.8
tce_top,bench_stall_gbps,800
tce_top,bench_start96_gbps,752
tce_top,bench_strided_gbps,496
tce_top,bench_unaligned_gbps,758
tce_top,bench_window_end_ns,4357.8
tce_top,bench_window_start_ns,3077.4
tce_top,cell_area_um2,3021.27
tce_top,core_area_um2,183292
tce_top,die_area_um2,212320
tce_top,excepted_endpoints,396
tce_top,exceptions,10
tce_top,hold_slack_ns,0.002253
tce_top,max_delays_ns,0.64
tce_top,period_ns,0.64
tce_top,power_mw,760.291
tce_top,setup_slack_ns,0.000787
tce_top,synth_cells,5665
tce_top,timed_endpoints,23454
tce_top,wire_length_um,605581
tce_top_rev2,bench_clipped_gbps,392.8
tce_top_rev2,bench_cycles,10854
tce_top_rev2,bench_desc1k_gbps,800
tce_top_rev2,bench_idle_end_ns,6934.1
tce_top_rev2,bench_idle_start_ns,5654.1
tce_top_rev2,bench_joined64_gbps,800
tce_top_rev2,bench_offset64_gbps,800
tce_top_rev2,bench_pitch128_gbps,536
tce_top_rev2,bench_pitch160_gbps,665.6
tce_top_rev2,bench_pitch96_gbps,616
tce_top_rev2,bench_planes_gbps,665.6
tce_top_rev2,bench_port_gbps,741.6
tce_top_rev2,bench_reads1k_gbps,800
tce_top_rev2,bench_rows160_gbps,800
tce_top_rev2,bench_rows80_gbps,780.8
tce_top_rev2,bench_stall_gbps,800
tce_top_rev2,bench_start96_gbps,752
tce_top_rev2,bench_strided_gbps,496
tce_top_rev2,bench_unaligned_gbps,758
tce_top_rev2,bench_window_end_ns,4357.8
tce_top_rev2,bench_window_start_ns,3077.4
tce_top_rev2,cell_area_um2,2768.77
tce_top_rev2,core_area_um2,183292
tce_top_rev2,die_area_um2,208053
tce_top_rev2,excepted_endpoints,396
tce_top_rev2,exceptions,10
tce_top_rev2,hold_slack_ns,0.002086
tce_top_rev2,max_delays_ns,0.64
tce_top_rev2,period_ns,0.64
tce_top_rev2,power_mw,759.346
tce_top_rev2,setup_slack_ns,0.008537
tce_top_rev2,synth_cells,5665
tce_top_rev2,timed_endpoints,23454
tce_top_rev2,wire_length_um,602123
