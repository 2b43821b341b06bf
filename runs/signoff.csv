name,figure,value
hacc_slice,bench_cycles,8583
hacc_slice,bench_sustained_rate,3.269
hacc_slice,cell_area_um2,771.632
hacc_slice,core_area_um2,5890.9
hacc_slice,die_area_um2,6288.65
hacc_slice,excepted_endpoints,0
hacc_slice,exceptions,6
hacc_slice,hold_slack_ns,0.008895
hacc_slice,period_ns,1.25
hacc_slice,power_mw,26.199
hacc_slice,setup_slack_ns,0.066324
hacc_slice,synth_cells,4332
hacc_slice,timed_endpoints,4988
hacc_slice,wire_length_um,88171
