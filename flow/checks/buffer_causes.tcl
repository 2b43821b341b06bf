# Buffers and inverters of a level by the cause that put them in

source [file join [file dirname [info script]] check_env.tcl]
source [file join [file dirname [info script]] inserted_cells.tcl]

set level [need_env CAUSES_LEVEL]
set layout [need_file [need_env CAUSES_DB]]
set netlist [need_file [need_env CAUSES_NETLIST]]
set stage [need_env CAUSES_STAGE]
set report [need_env CAUSES_REPORT]

# A DEF needs its LEFs, a database holds them
if {[file extension $layout] eq ".def"} {
  foreach lef [need_env CAUSES_LEFS] {
    read_lef [need_file $lef]
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL setup: $layout holds no block $level"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Synthesized cells
#
# The synthesized netlist keeps its hierarchy, so each module's instances
# are collected and then expanded from the level's own module into the flat
# names of the layout. Escapes are dropped on both sides.
proc synthesized_names {netlist top} {
  set modules [dict create]
  set module ""
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
      dict set modules $module {}
    } elseif {[regexp {^\s*endmodule\M} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> type inst]} {
      dict lappend modules $module $type [string trimleft $inst \\]
    }
  }
  close $file
  if {![dict exists $modules $top]} {
    return {}
  }

  set names [dict create]
  set pending [list $top ""]
  while {[llength $pending]} {
    set path [lindex $pending end]
    set module [lindex $pending end-1]
    set pending [lrange $pending 0 end-2]
    foreach {type inst} [dict get $modules $module] {
      if {[dict exists $modules $type]} {
        lappend pending $type $path$inst/
      } else {
        dict set names $path$inst 1
      }
    }
  }
  return $names
}

set synthesized [synthesized_names $netlist $level]
if {[dict size $synthesized] == 0} {
  puts "FAIL setup: $netlist has no cells under module $level"
  exit 1
}

# Taps, fill and decaps have supply pins alone
proc has_signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Classes
#
# Clock nets carry their type from the tree builder on, and every buffer and
# inverter that drives one belongs to the tree, whatever made it. A cell
# that the repair named for another cause must not stand there, and a tree
# cell must not stand off the clock nets. Elsewhere the name decides, and a
# cell that neither the flow named nor synthesis made is unclassified.
set labels {
  through_bus "through-bus repeaters"
  strip       "strip repeaters"
  scan_en     "scan_en tree"
  port        "port buffers"
  clock       "clock tree"
  setup       "setup repair"
  hold        "hold repair"
  other       "others"
}
set rows [dict create]
proc count {key area} {
  if {![dict exists $::rows $key]} {
    dict set ::rows $key {0 0.0}
  }
  lassign [dict get $::rows $key] cells sum
  dict set ::rows $key [list [incr cells] [expr {$sum + $area}]]
}

set unclassified {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {![has_signal_pins $master]} {
    continue
  }
  count logic $area
  set clock [drives_clock $inst]
  if {![is_buffer_master $master]} {
    if {$clock} {
      count gates $area
    }
    continue
  }

  set name [$inst getName]
  lassign [inserted_origin $name] cause prefix
  set made [dict exists $synthesized [string map {\\ ""} $name]]
  if {$clock} {
    if {$cause ni {"" clock}} {
      lappend unclassified "$name ([$master getName]) has a name of the [dict get $labels $cause] but drives a clock net"
      continue
    }
    set class clock
    set origin [expr {$cause eq "clock" ? $prefix : ($made ? "synthesis" : "other names")}]
  } elseif {$cause eq "clock" && $prefix eq "clkbuf"} {
    lappend unclassified "$name ([$master getName]) is named by the tree builder but drives no clock net"
    continue
  } elseif {$cause ne ""} {
    set class $cause
    set origin $prefix
  } elseif {$made} {
    set class other
    set origin synthesis
  } else {
    lappend unclassified "$name ([$master getName]) has a name that neither the flow nor synthesis gives"
    continue
  }
  count $class $area
  count $class/$origin $area
  count buffers $area
}

# Table
#
# A run on an earlier stage leaves its figures in a file, and the final
# stage's run shows them beside its own.
set columns [list $stage $rows]
if {[info exists ::env(CAUSES_BEFORE)] && $::env(CAUSES_BEFORE) ne ""} {
  set file [open [need_file $::env(CAUSES_BEFORE)]]
  set before [read $file]
  close $file
  if {[catch {dict size [dict get $before rows]}] || ![dict exists $before stage]} {
    puts "FAIL setup: $::env(CAUSES_BEFORE) holds no figures of a stage"
    exit 1
  }
  set columns [list [dict get $before stage] [dict get $before rows] $stage $rows]
}
if {[info exists ::env(CAUSES_COUNTS)]} {
  set file [open $::env(CAUSES_COUNTS) w]
  puts $file [list stage $stage rows $rows]
  close $file
}

set header [format "%-32s" "$level, cells and area (um2)"]
foreach {name figures} $columns {
  append header [format "%20s" $name]
}
set lines [list $header]
proc row {label key} {
  set line [format "%-32s" $label]
  foreach {name figures} $::columns {
    if {[dict exists $figures $key]} {
      lassign [dict get $figures $key] cells area
      append line [format "%8d %11.1f" $cells $area]
    } else {
      append line [format "%8s %11s" - -]
    }
  }
  lappend ::lines $line
}
foreach {class label} $labels {
  row $label $class
  set origins {}
  foreach {name figures} $columns {
    foreach key [dict keys $figures $class/*] {
      dict set origins [lindex [split $key /] 1] 1
    }
  }
  foreach origin [lsort [dict keys $origins]] {
    row "  $origin" $class/$origin
  }
}
row "all buffers and inverters" buffers
row "clock gates and muxes, apart" gates
row "standard cells with logic" logic

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $unclassified]} {
  puts "FAIL buffer-causes/$level: [llength $unclassified] buffers or inverters unclassified at $stage"
  foreach line [lrange $unclassified 0 9] {
    puts "  $line"
  }
  exit 1
}
if {![dict exists $rows buffers]} {
  puts "FAIL buffer-causes/$level: no buffer or inverter in $layout"
  exit 1
}
puts "PASS buffer-causes/$level: [lindex [dict get $rows buffers] 0] buffers and inverters at $stage, each in one class"
