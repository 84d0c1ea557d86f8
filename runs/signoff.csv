name,figure,value
venosa_hdr,bench_latency_cycles,2880
venosa_hdr,bench_release_margin_cycles,1
venosa_hdr,bench_row_cycles,820
venosa_hdr,bench_stall_binner,161
venosa_hdr,bench_stall_corrector,23
venosa_hdr,bench_stall_row_write,0
venosa_hdr,bench_stall_write_back,23
venosa_hdr,cell_area_um2,10228.8
venosa_hdr,core_area_um2,42893.7
venosa_hdr,die_area_um2,44808.4
venosa_hdr,excepted_endpoints,1255
venosa_hdr,exceptions,18
venosa_hdr,hold_slack_ns,0.0118
venosa_hdr,max_delays_ns,17.954
venosa_hdr,period_ns,0.909
venosa_hdr,power_mw,62.3563
venosa_hdr,setup_slack_ns,0.129774
venosa_hdr,synth_cells,59622
venosa_hdr,timed_endpoints,67035
venosa_hdr,wire_length_um,553787
venosa_hdr_1200mhz,bench_latency_cycles,2880
venosa_hdr_1200mhz,bench_release_margin_cycles,1
venosa_hdr_1200mhz,bench_row_cycles,820
venosa_hdr_1200mhz,bench_stall_binner,161
venosa_hdr_1200mhz,bench_stall_corrector,23
venosa_hdr_1200mhz,bench_stall_row_write,0
venosa_hdr_1200mhz,bench_stall_write_back,23
venosa_hdr_1200mhz,cell_area_um2,10228.8
venosa_hdr_1200mhz,core_area_um2,42893.7
venosa_hdr_1200mhz,die_area_um2,44808.4
venosa_hdr_1200mhz,excepted_endpoints,1255
venosa_hdr_1200mhz,exceptions,18
venosa_hdr_1200mhz,hold_slack_ns,0.0118
venosa_hdr_1200mhz,max_delays_ns,17.726
venosa_hdr_1200mhz,period_ns,0.833
venosa_hdr_1200mhz,power_mw,67.7898
venosa_hdr_1200mhz,setup_slack_ns,0.053774
venosa_hdr_1200mhz,synth_cells,59622
venosa_hdr_1200mhz,timed_endpoints,67035
venosa_hdr_1200mhz,wire_length_um,553787
venosa_hdr_frame_done,bench_latency_cycles,2880
venosa_hdr_frame_done,bench_release_margin_cycles,1
venosa_hdr_frame_done,bench_row_cycles,820
venosa_hdr_frame_done,bench_stall_binner,161
venosa_hdr_frame_done,bench_stall_corrector,23
venosa_hdr_frame_done,bench_stall_row_write,0
venosa_hdr_frame_done,bench_stall_write_back,23
venosa_hdr_frame_done,cell_area_um2,10228.8
venosa_hdr_frame_done,core_area_um2,42893.7
venosa_hdr_frame_done,die_area_um2,44808.4
venosa_hdr_frame_done,excepted_endpoints,1257
venosa_hdr_frame_done,exceptions,18
venosa_hdr_frame_done,hold_slack_ns,0.011801
venosa_hdr_frame_done,max_delays_ns,17.954
venosa_hdr_frame_done,period_ns,0.909
venosa_hdr_frame_done,power_mw,62.3564
venosa_hdr_frame_done,setup_slack_ns,0.129795
venosa_hdr_frame_done,synth_cells,59607
venosa_hdr_frame_done,timed_endpoints,67037
venosa_hdr_frame_done,wire_length_um,553931
venosa_hdr_frame_done_1200mhz,bench_latency_cycles,2880
venosa_hdr_frame_done_1200mhz,bench_release_margin_cycles,1
venosa_hdr_frame_done_1200mhz,bench_row_cycles,820
venosa_hdr_frame_done_1200mhz,bench_stall_binner,161
venosa_hdr_frame_done_1200mhz,bench_stall_corrector,23
venosa_hdr_frame_done_1200mhz,bench_stall_row_write,0
venosa_hdr_frame_done_1200mhz,bench_stall_write_back,23
venosa_hdr_frame_done_1200mhz,cell_area_um2,10228.8
venosa_hdr_frame_done_1200mhz,core_area_um2,42893.7
venosa_hdr_frame_done_1200mhz,die_area_um2,44808.4
venosa_hdr_frame_done_1200mhz,excepted_endpoints,1257
venosa_hdr_frame_done_1200mhz,exceptions,18
venosa_hdr_frame_done_1200mhz,hold_slack_ns,0.011801
venosa_hdr_frame_done_1200mhz,max_delays_ns,17.726
venosa_hdr_frame_done_1200mhz,period_ns,0.833
venosa_hdr_frame_done_1200mhz,power_mw,67.7899
venosa_hdr_frame_done_1200mhz,setup_slack_ns,0.053795
venosa_hdr_frame_done_1200mhz,synth_cells,59607
venosa_hdr_frame_done_1200mhz,timed_endpoints,67037
venosa_hdr_frame_done_1200mhz,wire_length_um,553931
