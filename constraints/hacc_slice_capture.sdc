# hacc_slice in capture

# Capture runs with test_mode high, which turns the bank enables off, and with
# scan_en low, so the flops take their functional inputs and the clock gates
# follow their enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hacc_slice_test.sdc]
