# Nets that the setup and electrical repair buffered, by source and sink
# unit: for each driver that is not itself a repair buffer, the buffers and
# inverters that repair put behind it, the units of its final loads and the
# span of driver and loads. A report for the records; it fails only when it
# cannot read what it reports.

source [file join [file dirname [info script]] check_env.tcl]

set report [need_env REPAIR_REPORT]
read_db [need_file [need_env REPAIR_DB]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# names that the repair gives its cells
set repair_patterns {load_slew* max_length* rebuffer* split* wire* max_cap* max_fanout* buffer* fanout* driver_*}
proc is_repair {inst} {
  set name [file tail [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master]} {
    return 0
  }
  foreach pattern $::repair_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc unit_of {inst} {
  set name [$inst getName]
  set parts [split $name /]
  if {[llength $parts] > 1 && ![string match clone* $name]} {
    return [lindex $parts 0]
  }
  return (top)
}

# output net of a cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk from a net through repair buffers to the final loads
proc walk {net} {
  set buffers 0
  set loads {}
  set todo [list $net]
  set length 0
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repair $inst]} {
        incr buffers
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend todo $next
        }
      } else {
        lappend loads $inst
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads port:[$bterm getName]
      }
    }
  }
  return [list $buffers $loads]
}

# Drivers: cells that repair did not add, partitions and macros (every
# output of theirs), and input ports
set drivers {}
foreach inst [$block getInsts] {
  if {[is_repair $inst]} {
    continue
  }
  set type [[$inst getMaster] getType]
  if {$type eq "CORE"} {
    set net [output_net $inst]
    if {$net ne "NULL"} {
      lappend drivers [list [unit_of $inst] [$inst getLocation] $net]
    }
  } elseif {[string match BLOCK* $type]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend drivers [list [lindex [split [$inst getName] /] 0] [$inst getLocation] [$iterm getNet]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend drivers [list port [list [$box xMin] [$box yMin]] [$bterm getNet]]
  }
}

set groups [dict create]
set total 0
set nets 0
foreach driver $drivers {
  lassign $driver unit location net
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [walk $net] buffers loads
  if {$buffers == 0} {
    continue
  }
  incr total $buffers
  incr nets
  lassign $location x0 y0
  set xs [list $x0]
  set ys [list $y0]
  set units {}
  foreach load $loads {
    if {[string match port:* $load]} {
      lappend units port
      continue
    }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend units [unit_of $load]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set key "$unit -> [join [lsort -unique $units] ,]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0 0.0 0]
  }
  lassign [dict get $groups $key] count_buffers count_nets sum_span fanout
  dict set groups $key [list [expr {$count_buffers + $buffers}] [expr {$count_nets + 1}] \
    [expr {$sum_span + $span}] [expr {$fanout + [llength $loads]}]]
}
if {$nets == 0} {
  puts "FAIL setup: no repair buffer found"
  exit 1
}

set rows {}
dict for {key value} $groups {
  lappend rows [concat [list $key] $value]
}
set file [open $report w]
puts $file [format "%d repair buffers and inverters behind %d drivers" $total $nets]
puts $file [format "%-60s %8s %6s %10s %8s" "driver unit -> load units" buffers nets "mean span" "loads"]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row key buffers count span loads
  puts $file [format "%-60s %8d %6d %8.1f um %8d" $key $buffers $count [expr {$span / $count}] $loads]
}
close $file
puts "wrote $report"
