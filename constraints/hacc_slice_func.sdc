# hacc_slice in functional mode

# Functional mode runs with test_mode and scan_en low, so the banks are
# enabled, the clock gates follow their enables and no flop shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hacc_slice_flow.sdc]
