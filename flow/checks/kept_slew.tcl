# Transition at every input on the top's nets that are built on purpose
#
# The strip repeaters, the through-bus launch inverters and channel
# repeaters, the scan_en tree and the phase feed and delay cells are placed
# by the layout scripts and marked dont-touch, with their nets, so that the
# routed repair leaves them alone. Nothing then holds their transitions to
# the repair's own aim of 90% of the library's limit, so this check does.
# Every dont-touch net of the routed top is listed with each input it
# drives (its driver, the load's cell and the transition there at one
# corner, from the extracted wires); any input above the aim fails.

source [file join [file dirname [info script]] check_env.tcl]

set aim [need_env KEPT_AIM_PS]
set corner [need_env KEPT_CORNER]
set report_file [need_env KEPT_REPORT]
set minimum_nets [need_env KEPT_MIN_NETS]

foreach lib [need_env KEPT_LIBS] {
  read_liberty [need_file $lib]
}
read_db [need_file [need_env KEPT_DB]]
set ::clock_tree_built 1
read_spef [need_file [need_env KEPT_SPEF]]
read_sdc [need_file [need_env KEPT_SDC]]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# the kind of a kept net, from the cells that the layout scripts named and
# the blocks that it joins
proc kept_kind {driver loads} {
  set names [concat [list $driver] $loads]
  foreach {pattern kind} {
    phase_* phase
    scan_en_* scan_en
    feat_launch_* launch
    feat_repeater_* channel
    stream_repeater_* stream
    u_slice?/* stream
    u_spill_bank*/* stream
    slot_repeater_* slot
    u_crossbar/u_queue?/gen_source* slot
    u_crossbar/u_queue?/write_enable* slot
  } {
    foreach name $names {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
  }
  return other
}

set rows {}
set nets 0
set inputs 0
set over 0
set worst 0.0
set worst_row ""
set kinds [dict create]
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set driver "-"
  set driver_cell "-"
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $name
      set driver_cell [[$inst getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set driver_cell port
    }
  }
  set kind [kept_kind $driver [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  dict incr kinds $kind
  incr nets
  foreach iterm $loads {
    set pin [sta::db_to_sta_pin $iterm]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      puts "FAIL setup: no transition at $name on [$net getName]"
      exit 1
    }
    incr inputs
    set row [format "%-8s %-44s %-40s %-22s %-48s %-22s %7.1f" $kind [$net getName] $driver \
      $driver_cell $name [[[$iterm getInst] getMaster] getName] $slew]
    lappend rows [list $slew $row]
    if {$slew > $aim} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_row $row
    }
  }
}

set out [open $report_file w]
puts $out "# Inputs on the routed top's dont-touch nets at $corner, worst first; aim $aim ps"
puts $out [format "# %d nets (%s), %d inputs, %d above the aim" $nets \
  [join [lmap {k n} $kinds {format "%s %d" $k $n}] ", "] $inputs $over]
puts $out [format "%-8s %-44s %-40s %-22s %-48s %-22s %7s" kind net driver driver_cell load load_cell slew_ps]
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts $out [lindex $row 1]
}
close $out

if {$nets < $minimum_nets} {
  puts "FAIL setup: only $nets dont-touch nets, fewer than the $minimum_nets that the layout scripts build"
  exit 1
}
puts [format "worst %.1f ps: %s" $worst $worst_row]
if {$over > 0} {
  puts [format "FAIL kept-slew/%s: %d of %d inputs on %d kept nets above %s ps, worst %.1f ps" \
    $corner $over $inputs $nets $aim $worst]
  exit 1
}
puts [format "PASS kept-slew/%s: %d inputs on %d kept nets, worst %.1f ps, aim %s ps" \
  $corner $inputs $nets $worst $aim]
