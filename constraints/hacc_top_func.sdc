# hacc_top in functional mode

# Functional mode runs with test_mode low, so every domain mux selects clk and
# the reset synchronizers stay in the reset path, and with scan_en low, so no
# flop shifts and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hacc_top_flow.sdc]
