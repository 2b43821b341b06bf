# The flat design of the top for the project's own timing: both netlists,
# each level's extracted wires and the constraints, one corner a session.
# The settings come from the environment (TIMING_*).

# cells, macros and both netlists. The partition's netlist is read last,
# so that it replaces any empty module of the same name in the top's
# netlist.
proc flat_read_netlists {} {
  foreach lib [concat [need_env TIMING_CELL_LIBS] [need_env TIMING_MACRO_LIBS]] {
    read_liberty [need_file $lib]
  }
  read_verilog [need_file [need_env TIMING_TOP_NETLIST]]
  read_verilog [need_file [need_env TIMING_SLICE_NETLIST]]
  link_design hacc_top
}

# extracted wires of the top, then of each partition under its instance
proc flat_read_wires {} {
  read_spef [need_file [need_env TIMING_TOP_SPEF]]
  foreach instance [need_env TIMING_INSTANCES] {
    read_spef -path $instance [need_file [need_env TIMING_SLICE_SPEF]]
  }
}

# register nearest the mean clock arrival of the top's own registers
proc flat_top_reference {clock} {
  if {[dict exists $::flat_references $clock]} {
    return [dict get $::flat_references $clock]
  }
  set instances [need_env TIMING_INSTANCES]
  set macros [need_env TIMING_MACROS]
  foreach other [all_clocks] {
    if {![$other is_virtual]} {
      set_propagated_clock $other
    }
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set head "($clock ^) r "
  set times {}
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact $instances [lindex [split $name /] 0]] >= 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macros} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set times $name [expr {($early + $late) / 2 - $rise}]
      dict set pins $name $pin
    }
  }
  set reference ""
  set pin ""
  if {[dict size $times] > 0} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set ranked [lmap {name time} $times {list [expr {abs($time - $mean)}] $name}]
    set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    puts [format "reference %s: %s at %.1f ps, the mean of %d registers of the top %.1f ps" \
      $clock $reference [dict get $times $reference] [dict size $times] $mean]
    set pin [dict get $pins $reference]
  }
  dict set ::flat_references $clock $pin
  return $pin
}

# a port delay's words with the top's own reference register
proc flat_rereference {words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return $words
  }
  set reference [flat_top_reference [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]]
  if {$reference eq ""} {
    return [lreplace $words $at [expr {$at + 1}]]
  }
  return [lreplace $words [expr {$at + 1}] [expr {$at + 1}] $reference]
}

# The port delays in the constraints count from the registers' mean clock
# arrival, so the wires are read before the constraints, and once more after
# them because a load set later is not timed until then.
#
# Sign-off and the hand-off constraints see the partitions as views, so their
# mean is that of the top's own registers. In this session the sign-off
# procedures would also count the partitions' registers, which the tree
# clocks 15 to 27 ps earlier, and the banks' clock pins. That put the port
# budgets 6.5 ps earlier than sign-off's at FF. Each port delay therefore
# gets the top's own reference register while the constraints are read.
proc flat_read_constraints {} {
  set ::clock_tree_built 1
  set ::flat_references {}
  flat_read_wires
  foreach command {set_input_delay set_output_delay} {
    proc ::$command {args} [format {
      uplevel 1 [linsert [flat_rereference $args] 0 ::sta::%s]
    } $command]
  }
  foreach sdc [need_env TIMING_SDC] {
    read_sdc [need_file $sdc]
  }
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    namespace eval :: [list namespace import ::sta::$command]
  }
  set_propagated_clock [all_clocks]
  flat_read_wires
}
