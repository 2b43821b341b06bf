# hacc_top on scan_clk and its five phases, for the shift and capture modes

# clocks
create_clock -name scan_clk -period 2000 [get_ports scan_clk]
create_clock -name tck -period 20000 [get_ports tck]

# the five phases, created where they are generated
source [file join [file dirname [info script]] hacc_top_phases.sdc]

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

# test ports
#
# The tester applies each input 1 to 4 ns after the phase that samples it
# rises at the registers, and strobes each output 0.5 ns before that phase rises
# again. The fabric ports and chains 0 to 7 belong to the top's domain on
# phase 0, and chains 8k+8 to 8k+15 to u_slice<k> on phase k+1.
set phase [at_mean_arrival scan_phase0]
set_input_delay {*}$phase -max 4000 [get_ports {post_valid post_data[*] cand_ready feat_in[*]}]
set_input_delay {*}$phase -min 1000 [get_ports {post_valid post_data[*] cand_ready feat_in[*]}]
set_output_delay {*}$phase -max 500 [get_ports {post_ready cand_valid cand_data[*] feat_out[*]}]
set_output_delay {*}$phase -min 0 [get_ports {post_ready cand_valid cand_data[*] feat_out[*]}]

foreach domain {0 1 2 3 4} {
  set chain_inputs {}
  set chain_outputs {}
  for {set chain [expr {8 * $domain}]} {$chain < 8 * $domain + 8} {incr chain} {
    lappend chain_inputs "scan_in\[$chain\]"
    lappend chain_outputs "scan_out\[$chain\]"
  }
  set phase [at_mean_arrival scan_phase$domain]
  set_input_delay {*}$phase -max 4000 [get_ports $chain_inputs]
  set_input_delay {*}$phase -min 1000 [get_ports $chain_inputs]
  set_output_delay {*}$phase -max 500 [get_ports $chain_outputs]
  set_output_delay {*}$phase -min 0 [get_ports $chain_outputs]
}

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
# In test mode the sequencer side of the MBIST crossings runs on phase 0. We
# bound them to one core clock period as in functional mode and leave out
# hold.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_phase0]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks scan_phase0] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_phase0]
set_false_path -hold -from [get_clocks scan_phase0] -to [get_clocks tck]
