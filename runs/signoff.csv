name,figure,value
venosa_hdr,bench_latency_cycles,2880
venosa_hdr,bench_release_margin_cycles,1
venosa_hdr,bench_row_cycles,820
venosa_hdr,bench_stall_binner,161
venosa_hdr,bench_stall_corrector,23
venosa_hdr,bench_stall_row_write,0
venosa_hdr,bench_stall_write_back,23
venosa_hdr,cell_area_um2,10159.1
venosa_hdr,core_area_um2,42893.7
venosa_hdr,die_area_um2,44808.4
venosa_hdr,excepted_endpoints,1257
venosa_hdr,exceptions,18
venosa_hdr,hold_slack_ns,0.010798
venosa_hdr,max_delays_ns,17.954
venosa_hdr,period_ns,0.909
venosa_hdr,power_mw,38.6302
venosa_hdr,setup_slack_ns,0.135848
venosa_hdr,synth_cells,59485
venosa_hdr,timed_endpoints,67065
venosa_hdr,wire_length_um,568989
venosa_hdr_1200mhz,bench_latency_cycles,2880
venosa_hdr_1200mhz,bench_release_margin_cycles,1
venosa_hdr_1200mhz,bench_row_cycles,820
venosa_hdr_1200mhz,bench_stall_binner,161
venosa_hdr_1200mhz,bench_stall_corrector,23
venosa_hdr_1200mhz,bench_stall_row_write,0
venosa_hdr_1200mhz,bench_stall_write_back,23
venosa_hdr_1200mhz,cell_area_um2,10159.1
venosa_hdr_1200mhz,core_area_um2,42893.7
venosa_hdr_1200mhz,die_area_um2,44808.4
venosa_hdr_1200mhz,excepted_endpoints,1257
venosa_hdr_1200mhz,exceptions,18
venosa_hdr_1200mhz,hold_slack_ns,0.010798
venosa_hdr_1200mhz,max_delays_ns,17.726
venosa_hdr_1200mhz,period_ns,0.833
venosa_hdr_1200mhz,power_mw,41.8455
venosa_hdr_1200mhz,setup_slack_ns,0.059848
venosa_hdr_1200mhz,synth_cells,59485
venosa_hdr_1200mhz,timed_endpoints,67065
venosa_hdr_1200mhz,wire_length_um,568989
