# hacc_slice on its shift phase, for the shift and capture modes

create_clock -name clk -period 10000 [get_ports clk]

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

source /opt/signoff/sdc.tcl
set phase [at_mean_arrival clk]

# functional ports
#
# u_slice<k> runs on phase k+1, which rises 2(k+1) ns after the top's phase 0
# and 8-2k ns before it. Allowing 0.5 ns for differences in insertion delay,
# a top register's output changes from 1.5 ns (u_slice3) to 8.5 ns (u_slice0)
# after the slice's edge, plus up to 600 ps of clock to output and wire as in
# functional mode, so inputs arrive at 1.5 to 9.1 ns. A slice output must
# reach the top's phase 0 at most 1.5 ns after the slice's edge (u_slice3),
# less the top's 600 ps, so it is due 9.1 ns before the next edge.
set functional_inputs [get_ports {req_valid req_id[*] req_incr[*] req_line[*] cfg_probe_limit[*] cfg_drain_start drain_ready spill_ready mbist_start}]
set_input_delay {*}$phase -max 9100 $functional_inputs
set_input_delay {*}$phase -min 1500 $functional_inputs

set functional_outputs [get_ports {req_ready drain_valid drain_data[*] drain_last spill_valid spill_id[*] spill_incr[*] mbist_done mbist_fail idle}]
set_output_delay {*}$phase -max 9100 $functional_outputs
set_output_delay {*}$phase -min 0 $functional_outputs

# reset
#
# In test mode rst_n comes from the tester through the top's bypass mux, and
# the patterns change it only while shifting. It keeps its functional budget,
# which also leaves its path through req_ready to the top room in the period.
set_input_delay {*}$phase -max 300 [get_ports rst_n]
set_input_delay {*}$phase -min 0 [get_ports rst_n]

# scan ports
#
# The tester changes scan_in 1 to 4 ns after the phase rises and strobes
# scan_out 0.5 ns before the next rise. The top's wiring and clock insertion
# can move either by up to 0.5 ns early or 1 ns late at these pins.
set_input_delay {*}$phase -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$phase -min 500 [get_ports {scan_in[*]}]
set_output_delay {*}$phase -max 1500 [get_ports {scan_out[*]}]
set_output_delay {*}$phase -min 0 [get_ports {scan_out[*]}]
