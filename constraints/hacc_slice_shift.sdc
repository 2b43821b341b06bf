# hacc_slice in scan shift

# Shift runs with test_mode high, which turns the bank enables off, and with
# scan_en high, so every scan flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hacc_slice_test.sdc]
