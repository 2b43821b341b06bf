# hacc_top in capture

# Capture runs with test_mode high, so every domain mux selects its phase and
# the reset synchronizers are bypassed, and with scan_en low, so the flops
# take their functional inputs and the clock gates follow their enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hacc_top_test.sdc]
