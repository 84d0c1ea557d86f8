name,figure,value
venosa_hdr,bench_latency_cycles,2880
venosa_hdr,bench_release_margin_cycles,1
venosa_hdr,bench_row_cycles,820
venosa_hdr,bench_stall_binner,161
venosa_hdr,bench_stall_corrector,23
venosa_hdr,bench_stall_row_write,0
venosa_hdr,bench_stall_write_back,23
venosa_hdr,cell_area_um2,10064.6
venosa_hdr,core_area_um2,42893.7
venosa_hdr,die_area_um2,44808.4
venosa_hdr,excepted_endpoints,1255
venosa_hdr,exceptions,18
venosa_hdr,hold_slack_ns,0.01207
venosa_hdr,max_delays_ns,17.954
venosa_hdr,period_ns,0.909
venosa_hdr,power_mw,62.5453
venosa_hdr,setup_slack_ns,0.057745
venosa_hdr,synth_cells,58121
venosa_hdr,timed_endpoints,66436
venosa_hdr,wire_length_um,588180
venosa_hdr_defect_count,bench_latency_cycles,2880
venosa_hdr_defect_count,bench_release_margin_cycles,1
venosa_hdr_defect_count,bench_row_cycles,820
venosa_hdr_defect_count,bench_stall_binner,161
venosa_hdr_defect_count,bench_stall_corrector,23
venosa_hdr_defect_count,bench_stall_row_write,0
venosa_hdr_defect_count,bench_stall_write_back,23
venosa_hdr_defect_count,cell_area_um2,10115.2
venosa_hdr_defect_count,core_area_um2,42893.7
venosa_hdr_defect_count,die_area_um2,44808.4
venosa_hdr_defect_count,excepted_endpoints,1255
venosa_hdr_defect_count,exceptions,18
venosa_hdr_defect_count,hold_slack_ns,0.01207
venosa_hdr_defect_count,max_delays_ns,17.954
venosa_hdr_defect_count,period_ns,0.909
venosa_hdr_defect_count,power_mw,62.5965
venosa_hdr_defect_count,setup_slack_ns,0.058086
venosa_hdr_defect_count,synth_cells,58201
venosa_hdr_defect_count,timed_endpoints,66681
venosa_hdr_defect_count,wire_length_um,593725
