# hacc_slice on the functional clock, with test_mode and scan_en free

# The flow copies this file and writes the views from a copy without the
# set_driving_cell line, so it sources no file of the project's own.

create_clock -name clk -period 1250 [get_ports clk]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank Liberty has a typical view only, so its delays carry a 10% derate
# both ways in place of the usual 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# jitter and margin
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# port budgets
#
# Every input except clk, rst_n, test_mode and scan_en lands on a register
# next to its pin. The top drives these inputs from registers and registers
# every output except req_ready, which feeds its queue pop logic. Of the
# 1250 ps period, 40 ps go to uncertainty and we split the rest about evenly:
# 600 ps outside (the top's clock to output or setup, its logic on req_ready,
# and the wire across the channel) and 610 ps inside. rst_n comes straight
# from the slice's reset synchronizer in the top's south strip but has to
# reach every register here, so it gets 300 ps outside and 910 ps for the
# reset tree inside. scan_en fans out just as widely and gets the same.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# requests, configuration and handshakes in
set registered_inputs [get_ports {req_valid req_id[*] req_incr[*] req_line[*] cfg_probe_limit[*] cfg_drain_start drain_ready spill_ready mbist_start}]
set_input_delay {*}$core -max 600 $registered_inputs
set_input_delay {*}$core -min 0 $registered_inputs

# reset and scan enable
set_input_delay {*}$core -max 300 [get_ports {rst_n scan_en}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en}]

# ready, entries, spills and status out
set outputs [get_ports {req_ready drain_valid drain_data[*] drain_last spill_valid spill_id[*] spill_incr[*] mbist_done mbist_fail idle}]
set_output_delay {*}$core -max 600 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan ports
#
# The chains are timed on the core clock like the other ports, so that the
# layout repairs hold on the shift paths too. test_mode is static and stays
# untimed.
set_input_delay {*}$core -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
