# Timing models of a level read back at every corner, with a few of their arcs

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
set corners $::env(HANDOFF_CORNERS)
set clock $::env(HANDOFF_CHECK_CLOCK)
set inputs $::env(HANDOFF_CHECK_INPUTS)
set outputs $::env(HANDOFF_CHECK_OUTPUTS)
set period 1250

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $folder/${level}_$corner.lib
}

# one instance of the model, wired to the ports that are reported
set ports [concat $clock $inputs $outputs]
set wrapper $::env(HANDOFF_WORK)/${level}_model.v
set stream [open $wrapper w]
puts $stream "module ${level}_model ([join $ports {, }]);"
foreach port $ports {
  puts $stream "  [expr {$port in $outputs ? {output} : {input}}] $port;"
}
puts $stream "  $level model ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${level}_model

create_clock -name $clock -period $period [get_ports $clock]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock $clock [get_ports $inputs]
set_output_delay 0 -clock $clock [get_ports $outputs]
set_load 5 [get_ports $outputs]

proc slack {corner delay args} {
  set paths [find_timing_paths {*}$args -corner $corner -path_delay $delay]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# With zero port delays, an output's arrival is the clock-to-output time,
# and an input's setup and hold follow from its slacks.
set failures 0
puts [format "%-28s %10s %10s %10s  (ps)" arc {*}$corners]
foreach port $outputs {
  foreach delay {max min} {
    set row {}
    foreach corner $corners {
      set value [slack $corner $delay -to [get_ports $port]]
      if {$value eq ""} {
        puts "FAIL models: no arc from $clock to $port at $corner"
        incr failures
        set value NaN
      } elseif {$delay eq "max"} {
        set value [expr {$period - $value}]
      }
      lappend row $value
    }
    puts [format "%-28s %10.1f %10.1f %10.1f" "$clock -> $port $delay" {*}$row]
    dict set arrival $port $delay $row
  }
}
foreach port $inputs {
  set setup {}
  set hold {}
  foreach corner $corners {
    set late [slack $corner max -from [get_ports $port]]
    set early [slack $corner min -from [get_ports $port]]
    if {$late eq "" || $early eq ""} {
      puts "FAIL models: no check from $port to $clock at $corner"
      incr failures
      lappend setup NaN
      lappend hold NaN
      continue
    }
    lappend setup [expr {$period - $late}]
    lappend hold [expr {-$early}]
  }
  puts [format "%-28s %10.1f %10.1f %10.1f" "$port setup" {*}$setup]
  puts [format "%-28s %10.1f %10.1f %10.1f" "$port hold" {*}$hold]
}

# Every clock-to-output time must shrink from the slow corner to the fast
# one. A model written with another corner's libraries still loaded fails.
foreach port $outputs {
  foreach delay {max min} {
    set row [dict get $arrival $port $delay]
    if {!([lindex $row 0] > [lindex $row 1] && [lindex $row 1] > [lindex $row 2])} {
      puts "FAIL models: $clock -> $port $delay does not fall from [lindex $corners 0] to [lindex $corners end]"
      incr failures
    }
  }
}

if {$failures} {
  exit 1
}
puts "PASS models: $level at [join $corners {, }]"
