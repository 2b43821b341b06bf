# Slack totals, worst paths and clock figures of a timed session, in ps

proc pin_name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "-"
  }
  return [get_full_name $object]
}

# worst slack, total negative slack and violating endpoints
proc slack_totals {side} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    error "no constrained $side path"
  }
  set violating 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $end slack] < 0} {
      incr violating
    }
  }
  return [list $worst $total $violating]
}

# worst paths across all path groups, one an endpoint
proc write_worst_paths {side count file} {
  set ends [lrange [sta::find_timing_paths -path_delay $side -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
  if {[llength $ends] == 0} {
    error "no $side path to list"
  }
  set handle [open $file a]
  puts $handle [format "%s paths, the %d worst" [expr {$side eq "max" ? "setup" : "hold"}] [llength $ends]]
  puts $handle [format "%4s %10s  %-14s %-14s %s" rank slack_ps launch capture "startpoint -> endpoint"]
  set rank 0
  set listed {}
  foreach end $ends {
    incr rank
    set endpoint [get_property $end endpoint]
    set slack [get_property $end slack]
    puts $handle [format "%4d %10.1f  %-14s %-14s %s -> %s" $rank $slack \
      [pin_name [get_property $end startpoint_clock]] [pin_name [get_property $end endpoint_clock]] \
      [pin_name [get_property $end startpoint]] [pin_name $endpoint]]
    if {![dict exists $listed $endpoint] || [dict get $listed $endpoint] < $slack} {
      dict set listed $endpoint $slack
    }
  }
  puts $handle ""
  close $handle

  # An endpoint can close paths of several groups. The slack bound keeps
  # its listing to the paths in the table.
  dict for {pin slack} $listed {
    report_checks -path_delay $side -to $pin -slack_max [expr {$slack + 0.05}] \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $file
  }
}

# skew of each clock on its timed paths
# The report is read for all clocks at once, because its -clocks option
# fails in this release.
proc clock_skews {side} {
  with_output_to_variable text [list report_clock_skew -$side -digits 1]
  if {[string trim $text] eq ""} {
    error "empty $side skew report"
  }
  set skews {}
  set clock ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)\s*$} $line -> clock]} {
      continue
    }
    if {[regexp "^\\s*(-?\[0-9.\]+) $side skew\\s*$" $line -> skew]} {
      if {$clock eq ""} {
        error "unread $side skew report: $text"
      }
      dict set skews $clock $skew
      set clock ""
    }
  }
  return $skews
}

proc skew_of {skews clock} {
  if {[dict exists $skews $clock]} {
    return [dict get $skews $clock]
  }
  return "-"
}

# clock summary at the register clock pins
# Macros are no sinks of the tree and are left out. The insertion delay
# counts from the clock's own rising edge, so that the phases of a divided
# clock compare with their source.
proc write_clock_summary {file macros} {
  set handle [open $file a]
  puts $handle "clock summary at the register clock pins"
  set columns "%-14s %6s %7s %9s %9s %9s %9s %9s %9s %9s  %s"
  puts $handle [format $columns clock pins untimed early_ps mean_ps late_ps spread_ps setup_skew hold_skew slew_ps "worst slew at"]
  set rows {}
  set setup_skews [clock_skews setup]
  set hold_skews [clock_skews hold]
  foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
    if {[$clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early 1e30
    set late -1e30
    set sum 0.0
    set slew -1.0
    set slew_pin "-"
    set count 0
    set untimed 0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
        continue
      }
      set min [get_property $pin arrival_min_rise]
      set max [get_property $pin arrival_max_rise]
      if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e20} {
        incr untimed
        continue
      }
      incr count
      set early [expr {min($early, $min - $edge)}]
      set late [expr {max($late, $max - $edge)}]
      set sum [expr {$sum + ($min + $max) / 2.0 - $edge}]
      set pin_slew [get_property $pin slew_max]
      if {$pin_slew > $slew} {
        set slew $pin_slew
        set slew_pin [get_full_name $pin]
      }
    }
    if {$count == 0} {
      puts $handle [format $columns $name 0 $untimed - - - - - - - "no timed rising-edge register"]
      lappend rows [list $name 0 $untimed - - - - - - -]
      continue
    }
    set mean [expr {$sum / $count}]
    set row [list $name $count $untimed [format %.1f $early] [format %.1f $mean] [format %.1f $late] \
      [format %.1f [expr {$late - $early}]] [skew_of $setup_skews $name] [skew_of $hold_skews $name] [format %.1f $slew]]
    puts $handle [format $columns {*}$row $slew_pin]
    lappend rows $row
  }
  puts $handle ""
  close $handle
  return $rows
}
