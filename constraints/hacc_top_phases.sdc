# The five shift and capture phases of hacc_top, created where they are
# generated
#
# Each phase is high for one scan_clk period in five and rises one period
# after the one before. The ring register phase_q[k] of the phase generator
# makes phase k; the kit's flops have an inverted output alone, so the
# phase itself is the output of the first inverter behind the register,
# past any repair buffer that layout puts between the two. The phase is
# created there, one source a phase. Its way from there to its domain's
# clock mux, and to the copies of the mux that the tree builder makes near
# their loads, is then the phase's own clock network, so a timer credits
# the part of it that launch and capture share as reconvergence pessimism.
# Created at the muxes' test inputs instead, that way was source latency,
# which a timer need not credit. The muxes pass the phase because the shift
# and capture modes hold test_mode at 1; the path from scan_clk through the
# ring register is the phase's source latency. The inverter's output also
# feeds the ring's next state, which is timed as data launched by the phase.

proc phase_source_pin {k} {
  set register [get_cells -quiet "u_test/u_phase_gen/phase_q\[$k\]*"]
  if {[llength $register] != 1} {
    error "phase $k: [llength $register] ring registers u_test/u_phase_gen/phase_q\[$k\]"
  }
  set pin [get_pins -of_objects $register -filter "direction == output"]
  for {set stage 0} {$stage < 8} {incr stage} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set buffers {}
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[string match INV* $ref]} {
        return [get_pins -of_objects $cell -filter "direction == output"]
      }
      if {[string match BUF* $ref]} {
        lappend buffers $cell
      }
    }
    if {[llength $buffers] != 1} {
      error "phase $k: no inverter behind the ring register, and [llength $buffers] buffers"
    }
    set pin [get_pins -of_objects [lindex $buffers 0] -filter "direction == output"]
  }
  error "phase $k: no inverter within eight stages of the ring register"
}

# phase 0, for the top's own domain
create_generated_clock -name scan_phase0 -source [get_ports scan_clk] -edges {1 3 11} [phase_source_pin 0]
# phase 1, for u_slice0
create_generated_clock -name scan_phase1 -source [get_ports scan_clk] -edges {3 5 13} [phase_source_pin 1]
# phase 2, for u_slice1
create_generated_clock -name scan_phase2 -source [get_ports scan_clk] -edges {5 7 15} [phase_source_pin 2]
# phase 3, for u_slice2
create_generated_clock -name scan_phase3 -source [get_ports scan_clk] -edges {7 9 17} [phase_source_pin 3]
# phase 4, for u_slice3
create_generated_clock -name scan_phase4 -source [get_ports scan_clk] -edges {9 11 19} [phase_source_pin 4]
