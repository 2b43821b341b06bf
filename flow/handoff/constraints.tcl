# Hand-off constraints of one mode at one corner, with the port delays as figures

# The source constraints place their port delays against the clock arrival at
# a register that a procedure of the sign-off tool chooses once the tree is
# built. We read them here on the routed netlist and its extracted wires as
# sign-off does, record every port delay that they set, and write the same
# constraints with the procedure's reference and latency turned into plain
# figures, so that the file reads anywhere without that procedure.

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_$corner.spef

namespace eval handoff {
  variable statement -1
  variable statements {}
  variable delays {}
  variable references {}
  variable noted {}
  variable path_delays {}
}

# recording of port delays
#
# The timer's own commands read the caller's command text as a list to find
# the file and line, so each wrapper calls on with a plain list.

proc handoff::record_delay {command arguments} {
  variable statement
  variable delays
  set options {}
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-clock -reference_pin}} {
      dict set options $word [lindex $arguments [incr i]]
    } elseif {$word in {-rise -fall -max -min -clock_fall -add_delay
                        -source_latency_included -network_latency_included}} {
      dict set options $word 1
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "$command: option $word is not handled by the hand-off writer"
    } else {
      lappend positional $word
    }
  }
  if {[llength $positional] != 2} {
    error "$command: expected a delay and a port list, got '$positional'"
  }
  lassign $positional delay objects
  if {![string is double -strict $delay]} {
    error "$command: delay '$delay' is not a number"
  }
  set ports [lmap object [sta::get_port_pins_error objects $objects] {get_full_name $object}]
  set reference ""
  if {[dict exists $options -reference_pin]} {
    set pin [dict get $options -reference_pin]
    set reference [get_full_name [lindex [sta::get_port_pin_error reference_pin $pin] 0]]
  }
  dict set record statement $statement
  dict set record command $command
  dict set record options $options
  dict set record delay $delay
  dict set record ports $ports
  dict set record reference $reference
  lappend delays $record
}

proc ::set_input_delay {args} {
  handoff::record_delay set_input_delay $args
  set command [linsert $args 0 ::sta::set_input_delay]
  uplevel 1 $command
}

proc ::set_output_delay {args} {
  handoff::record_delay set_output_delay $args
  set command [linsert $args 0 ::sta::set_output_delay]
  uplevel 1 $command
}

# Path-delay bounds, whether they leave clock latency out
proc handoff::record_path_delay {command arguments} {
  variable path_delays
  lappend path_delays [expr {"-ignore_clock_latency" in $arguments}]
}

proc ::set_max_delay {args} {
  handoff::record_path_delay set_max_delay $args
  set command [linsert $args 0 ::sta::set_max_delay]
  uplevel 1 $command
}

proc ::set_min_delay {args} {
  handoff::record_path_delay set_min_delay $args
  set command [linsert $args 0 ::sta::set_min_delay]
  uplevel 1 $command
}

# A file sourced from outside the constraints' folder is run but left out of
# the hand-off. Its procedures are wrapped, so that every statement that used
# one is known and can be written without it.
proc handoff::wrap_outside_procs {before} {
  foreach name [info procs ::*] {
    if {$name in $before} {
      continue
    }
    set short [namespace tail $name]
    rename $name ::handoff::outside::$short
    proc ::$short {args} [format {
      set command [linsert $args 0 ::handoff::outside::%1$s]
      set result [uplevel 1 $command]
      lappend ::handoff::references [list $::handoff::statement %1$s $result]
      return $result
    } $short]
  }
}
namespace eval handoff::outside {}

# reading of the source constraints

# Top-level words of a command, split where the text before a blank is a
# complete command by itself.
proc handoff::words {text} {
  set words {}
  set start 0
  set length [string length $text]
  for {set i 0} {$i <= $length} {incr i} {
    if {$i < $length && ![string is space [string index $text $i]]} {
      continue
    }
    set word [string trim [string range $text $start [expr {$i - 1}]]]
    if {$word eq "" || ![info complete [string range $text 0 [expr {$i - 1}]]]
        || [string index $text [expr {$i - 1}]] eq "\\"} {
      continue
    }
    lappend words $word
    set start $i
  }
  return $words
}

# Each top-level command of a file is run on its own and kept as a statement,
# and comments and blank lines are kept as text. A file that a command
# sources from the same folder is read in its place.
proc handoff::read_file {path} {
  variable statement
  variable statements
  set previous [info script]
  info script $path
  set stream [open $path]
  set lines [split [read -nonewline $stream] "\n"]
  close $stream
  set items {}
  set buffer ""
  foreach line $lines {
    if {$buffer eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend items [list text $line]
      continue
    }
    append buffer $line "\n"
    if {![info complete $buffer]} {
      continue
    }
    set text [string trimright $buffer]
    set buffer ""
    set words [words $text]
    if {[lindex $words 0] eq "source"} {
      if {[llength $words] != 2} {
        error "$path: source with options is not handled: $text"
      }
      set sourced [file normalize [uplevel #0 [list subst [lindex $words 1]]]]
      if {[file dirname $sourced] eq [file dirname [file normalize $path]]} {
        lappend items [list file $sourced [read_file $sourced]]
      } else {
        set before [info procs ::*]
        uplevel #0 [list source $sourced]
        wrap_outside_procs $before
        lappend items [list outside $sourced]
      }
      continue
    }
    set statement [llength $statements]
    lappend statements $text
    uplevel #0 $text
    lappend items [list statement $statement $words]
  }
  if {$buffer ne ""} {
    error "$path: incomplete command at the end: $buffer"
  }
  info script $previous
  return $items
}

set ::clock_tree_built 1
set source_sdc [file normalize $::env(HANDOFF_SDC)]
set items [handoff::read_file $source_sdc]
set_propagated_clock [all_clocks]

# The loads that the constraints set are timed only after the wires are read
# again.
read_spef $folder/${level}_$corner.spef

# figures

# Latency of a clock edge at a pin, the arrival that the timer reports there
# less the edge's ideal time. For a generated clock it holds the clock's
# source latency too, so its delays are written with -source_latency_included
# and the timer adds nothing to them.
proc handoff::latency {clock_name pin_name edge side} {
  set clock [get_clocks $clock_name]
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports $pin_name]
  }
  set label [expr {$edge eq "rise" ? "($clock_name ^)" : "($clock_name v)"}]
  sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {![string equal -length [string length $label] $label $line]
        || ![regexp {\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    set early [set ${edge}_early]
    set late [set ${edge}_late]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "$pin_name: no $edge arrival of $clock_name"
    }
    set arrival [expr {$side eq "max" ? $late : $early}]
    set waveform [$clock waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    return [expr {$arrival - $edge_time}]
  }
  error "$pin_name: $clock_name does not reach it"
}

proc handoff::is_generated {clock_name} {
  return [get_property [get_clocks $clock_name] is_generated]
}

# The timer still traces a generated clock's source latency for an output
# delay given with -source_latency_included, and credits its spread (late
# less early) as reconvergence pessimism, which the reference's latency
# already holds. Output delays on such a clock take the spread in again,
# the largest over the clock's sources where it has several.
proc handoff::source_spread {clock_name edge} {
  if {![is_generated $clock_name]} {
    return 0.0
  }
  set spread 0.0
  foreach pin [get_property [get_clocks $clock_name] sources] {
    set source [get_full_name $pin]
    set spread [expr {max($spread, [latency $clock_name $source $edge max] - [latency $clock_name $source $edge min])}]
  }
  return $spread
}

# Ports in a list, with every whole bus as name[*]
proc handoff::port_list {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    }
  }
  set written {}
  set done {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]
        && [llength [dict get $bits $bus]] == [llength [get_ports -quiet "$bus\[*\]"]]} {
      if {$bus ni $done} {
        lappend written "$bus\[*\]"
        lappend done $bus
      }
    } else {
      lappend written $name
    }
  }
  return "\[get_ports {[join $written]}\]"
}

# sides that a recorded delay sets
proc handoff::sides {record} {
  set options [dict get $record options]
  set sides [lmap side {max min} {expr {[dict exists $options -$side] ? $side : [continue]}}]
  return [expr {$sides eq "" ? {max min} : $sides}]
}

# the figure of a recorded delay at one side
proc handoff::figure {record side} {
  set options [dict get $record options]
  set clock [dict get $options -clock]
  set edge [expr {[dict exists $options -clock_fall] ? "fall" : "rise"}]
  set delay [dict get $record delay]
  if {[dict get $record reference] eq ""} {
    return $delay
  }
  set latency [latency $clock [dict get $record reference] $edge $side]
  if {[dict get $record command] eq "set_input_delay"} {
    return [expr {$delay + $latency}]
  }
  set spread [source_spread $clock $edge]
  return [expr {$delay - $latency + ($side eq "max" ? $spread : -$spread)}]
}

# The commands that one recorded delay becomes, one a side (max and min)
proc handoff::delay_commands {record objects} {
  set options [dict get $record options]
  set clock [dict get $options -clock]
  set edge [expr {[dict exists $options -clock_fall] ? "fall" : "rise"}]
  set commands {}
  foreach side [sides $record] {
    set delay [figure $record $side]
    set words [list [dict get $record command] -clock $clock]
    if {$edge eq "fall"} {
      lappend words -clock_fall
    }
    foreach flag {-rise -fall} {
      if {[dict exists $options $flag]} {
        lappend words $flag
      }
    }
    lappend words -$side
    foreach flag {-add_delay -network_latency_included} {
      if {[dict exists $options $flag]} {
        lappend words $flag
      }
    }
    if {[dict exists $options -source_latency_included]
        || ([dict get $record reference] ne "" && [is_generated $clock])} {
      lappend words -source_latency_included
    }
    lappend words [format %.3f $delay] $objects
    lappend commands [join $words]
  }
  return $commands
}

# the comment that names a reference and its latency
proc handoff::reference_note {clock pin} {
  variable delays
  set edges {}
  foreach record $delays {
    set options [dict get $record options]
    if {[dict get $record reference] eq $pin && [dict get $options -clock] eq $clock} {
      set edge [expr {[dict exists $options -clock_fall] ? "fall" : "rise"}]
      if {$edge ni $edges} {
        lappend edges $edge
      }
    }
  }
  set arrivals [lmap edge [lsort -decreasing $edges] {
    format "its %s edge arrives %.3f ps (early) to %.3f ps (late)" [expr {$edge eq "rise" ? "rising" : "falling"}] \
      [latency $clock $pin $edge min] [latency $clock $pin $edge max]
  }]
  set text "Reference for $clock: $pin, the register clock pin that the source constraints count from.\
    At this corner [join $arrivals { and }] after the clock's own, and the figures below include that."
  if {[is_generated $clock]} {
    append text [format " Output delays also take in the %.3f ps spread of the clock's source latency,\
      which the timer gives back as reconvergence pessimism." [source_spread $clock rise]]
  }
  return [linsert [wrap $text] 0 ""]
}

# a comment of whole words, at most 78 characters a line
proc handoff::wrap {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 78 && $line ne "#"} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  lappend lines $line
  return $lines
}

# writing

proc handoff::render {items} {
  variable delays
  variable references
  variable statements
  variable noted
  set lines {}
  foreach item $items {
    switch [lindex $item 0] {
      text {
        lappend lines [lindex $item 1]
      }
      file {
        lappend lines {*}[render [lindex $item 2]]
      }
      outside {
      }
      statement {
        lassign $item - index words
        set recorded [lmap record $delays {
          expr {[dict get $record statement] == $index ? $record : [continue]}
        }]
        set used [lmap reference $references {
          expr {[lindex $reference 0] == $index ? $reference : [continue]}
        }]
        if {$recorded eq "" && $used eq ""} {
          lappend lines {*}[split [lindex $statements $index] "\n"]
          continue
        }
        foreach reference $used {
          lassign $reference - name result
          if {$name ne "at_mean_arrival"} {
            error "[lindex $statements $index]: uses $name, which the hand-off can't write as figures"
          }
        }
        # A port delay written by itself keeps its port list as it stands. In a
        # loop or a block, each delay that it set is written out.
        set direct [expr {[lindex $words 0] in {set_input_delay set_output_delay} && [llength $recorded] == 1}]
        foreach record $recorded {
          set pin [dict get $record reference]
          set clock [dict get [dict get $record options] -clock]
          if {$pin ne "" && [list $clock $pin] ni $noted} {
            lappend lines {*}[reference_note $clock $pin]
            lappend noted [list $clock $pin]
          }
          set objects [expr {$direct ? [lindex $words end] : [port_list [dict get $record ports]]}]
          lappend lines {*}[delay_commands $record $objects]
        }
        if {$recorded eq ""} {
          foreach reference $used {
            set result [lindex $reference 2]
            if {[dict exists $result -reference_pin]} {
              set pin [get_full_name [dict get $result -reference_pin]]
              set clock [dict get $result -clock]
              if {[list $clock $pin] ni $noted} {
                lappend lines {*}[reference_note $clock $pin]
                lappend noted [list $clock $pin]
              }
            }
          }
        }
      }
    }
  }
  return $lines
}

# A path-delay check with -ignore_clock_latency leaves the reference's
# latency out of the port delay, where the figure includes it. Every such
# path to an output gets a bound of its own, taken from the check's required
# time, so that the hand-off times it as sign-off does.
proc handoff::path_delay_bounds {} {
  variable delays
  variable path_delays
  set figures {}
  foreach record $delays {
    if {[dict get $record reference] eq ""} {
      continue
    }
    foreach side [sides $record] {
      set figure [figure $record $side]
      foreach port [dict get $record ports] {
        dict set figures [dict get $record command] $side $port $figure
      }
    }
  }
  set ignore [lsort -unique $path_delays]
  if {[llength $ignore] > 1} {
    error "path delays with and without -ignore_clock_latency, which the hand-off can't tell apart at a port"
  }
  set lines {}
  foreach side {max min} {
    if {[dict exists $figures set_input_delay $side]} {
      set inputs [dict keys [dict get $figures set_input_delay $side]]
      foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay $side \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end is_path_delay]} {
          error "a path-delay check starts at [get_full_name [get_property $path_end startpoint]],\
            whose delay has a reference, which the hand-off does not carry over"
        }
      }
    }
    if {![dict exists $figures set_output_delay $side]} {
      continue
    }
    set outputs [dict get $figures set_output_delay $side]
    set bounds {}
    foreach path_end [find_timing_paths -to [get_ports [dict keys $outputs]] -path_delay $side \
                        -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      if {![$path_end is_path_delay]} {
        continue
      }
      set start [get_full_name [get_property $path_end startpoint]]
      set port [get_full_name [get_property $path_end endpoint]]
      set required [sta::time_sta_ui [$path_end data_required_time]]
      dict set bounds [list $start $port] [expr {$required + [dict get $outputs $port]}]
    }
    dict for {key bound} $bounds {
      lassign $key start port
      set from [expr {[string first / $start] < 0 && [get_ports -quiet $start] ne ""
                      ? "\[get_ports {$start}\]" : "\[get_pins {$start}\]"}]
      set words [list [expr {$side eq "max" ? "set_max_delay" : "set_min_delay"}] [format %.3f $bound]]
      if {$ignore eq 1} {
        lappend words -ignore_clock_latency
      }
      lappend words -from $from -to "\[get_ports {$port}\]"
      lappend lines [join $words]
    }
  }
  if {[llength $lines]} {
    set lines [concat {"" "# path delays to ports with a reference"} \
      [wrap "Under -ignore_clock_latency the bounds above leave the reference's latency out of\
        these ports' delays, where the figures include it. Each such path gets a bound of its own\
        that makes up for it."] $lines]
  }
  return $lines
}

set lines [concat [handoff::render $items] [handoff::path_delay_bounds]]

# The first line names the level and mode, so the corner goes there.
set title [lindex $lines 0]
if {[string match "#*" $title]} {
  set lines [lrange $lines 1 end]
} else {
  set title "# $level in $mode mode"
}
set header [concat [list "$title, $corner corner" "#"] [handoff::wrap "Written from [file tail $source_sdc]\
  and the files that it sources. The port delays count from the clock's edge at its source and include\
  the latency of the routed tree at this corner."]]

set stream [open $::env(HANDOFF_OUTPUT) w]
puts $stream [join [concat $header $lines] "\n"]
close $stream

# port slacks as the source constraints give them, for the check of the copy
source [file join [file dirname [info script]] port_slacks.tcl]
write_port_slacks $::env(HANDOFF_SLACKS)
