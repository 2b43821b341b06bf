# hacc_top on the core clock, with test_mode and scan_en free

# The flow copies this file, so it sources no file of the project's own.

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# Outside test mode scan_clk only runs the phase ring, which stays at phase 0,
# but its registers still need a clock.
create_clock -name scan_clk -period 2000 [get_ports scan_clk]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The spill bank Liberty has a typical view only, so its delays carry a 10%
# derate both ways in place of the usual 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# jitter and margin
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# postings in
set_input_delay {*}$core -max 450 [get_ports {post_valid post_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {post_valid post_data[*]}]
set_output_delay {*}$core -max 500 [get_ports post_ready]
set_output_delay {*}$core -min 0 [get_ports post_ready]

# candidates out
set_output_delay {*}$core -max 500 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core -max 450 [get_ports cand_ready]
set_input_delay {*}$core -min 0 [get_ports cand_ready]

# through-bus
set_input_delay {*}$core -max 600 [get_ports {feat_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {feat_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {feat_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {feat_out[*]}]

# resets
# rst_n is asserted asynchronously and released through the reset synchronizer
# of each domain, or in test mode reaches the registers directly. We bound it
# to one core clock period and leave out hold.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP asynchronously and the tester releases it with tck
# stopped. We bound it to half a tck period and leave out hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# test access port
#
# The tester changes tms and tdi after the falling edge of tck and has them
# settled within 4 ns. The TAP launches tdo on the falling edge and the tester
# samples it at the next rising edge with 4 ns of setup.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -clock_fall -max 4000 [get_ports {tms tdi}]
set_input_delay {*}$tap -clock_fall -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 4000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# MBIST crossings
# The TAP start bit reaches the sequencer through a two-flop synchronizer and
# done comes back through another. The TAP takes fail and refused into its own
# registers on the first synchronized sample of done, and its latest sample of
# done returns to the sequencer through a third synchronizer. We bound every
# path between tck and clk to one core clock period and leave out hold.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# test controls
#
# test_mode and scan_en stay untimed, as in the modes: functional mode holds
# both low, shift holds both high and capture holds test_mode high and
# scan_en low, and the tester changes scan_en only between shift and
# capture, with the phases stopped. Timed against clk, scan_en had a path
# of 1.25 ns that no mode has, about 300 ps short into the partitions, which
# repair spent cells on and which hid real paths. scan_en is left free
# rather than held low, so that the shift paths through the scan inputs
# keep their hold repair.

# scan ports
#
# The chains are timed on the core clock like the other ports, so that the
# layout repairs hold on the shift paths too.
set_input_delay {*}$core -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
