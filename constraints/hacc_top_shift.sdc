# hacc_top in scan shift

# Shift runs with test_mode high, so every domain mux selects its phase and
# the reset synchronizers are bypassed, and with scan_en high, so every scan
# flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hacc_top_test.sdc]
