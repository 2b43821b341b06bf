name,figure,value
hacc_slice,bench_cycles,8583
hacc_slice,bench_mbist_refused_done_tck,11
hacc_slice,bench_sustained_rate,3.269
hacc_slice,cell_area_um2,893.871
hacc_slice,core_area_um2,5982.93
hacc_slice,die_area_um2,6322.7
hacc_slice,excepted_endpoints,0
hacc_slice,exceptions,6
hacc_slice,hold_slack_ns,0.015849
hacc_slice,period_ns,1.25
hacc_slice,power_mw,24.3504
hacc_slice,setup_slack_ns,0.097973
hacc_slice,synth_cells,4891
hacc_slice,timed_endpoints,5798
hacc_slice,wire_length_um,92083.8
hacc_top,bench_cycles,8583
hacc_top,bench_mbist_refused_done_tck,11
hacc_top,bench_sustained_rate,3.269
hacc_top,cell_area_um2,4931.39
hacc_top,core_area_um2,55491.9
hacc_top,die_area_um2,57771.7
hacc_top,excepted_endpoints,3258
hacc_top,exceptions,22
hacc_top,hold_slack_ns,0.005924
hacc_top,max_delays_ns,11.25
hacc_top,period_ns,1.25
hacc_top,power_mw,117.714
hacc_top,setup_slack_ns,0.045947
hacc_top,synth_cells,18907
hacc_top,timed_endpoints,42719
hacc_top,wire_length_um,708001
