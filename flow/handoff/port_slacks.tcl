# Worst setup and hold slack through every port, and of the whole level

proc slack_figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.3f $value]
}

# The timer keeps times as single-precision floats, so a time t carries a
# step of 2^(floor(log2 t) - 23). A check ends at most one period of the
# slowest clock after that clock's last edge, so no time in the session is
# over twice the longest period; the step there is written with the slacks.
proc float_step_ps {} {
  set longest 0.0
  foreach clock [all_clocks] {
    set longest [expr {max($longest, [sta::time_sta_ui [$clock period]])}]
  }
  set seconds [expr {2.0 * $longest * 1e-12}]
  return [expr {pow(2, floor(log($seconds) / log(2)) - 23) * 1e12}]
}

proc write_port_slacks {path} {
  set stream [open $path w]
  puts $stream "clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"
  puts $stream [format "step %.6f" [float_step_ps]]
  puts $stream "level [slack_figure [worst_slack -max]] [slack_figure [worst_slack -min]]"
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    puts $stream "$port [slack_figure [get_property $object slack_max]] [slack_figure [get_property $object slack_min]]"
  }
  close $stream
}
