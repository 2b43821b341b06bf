# Endpoints that the hold buffers of a level serve, by class

source [file join [file dirname [info script]] check_env.tcl]
source [file join [file dirname [info script]] inserted_cells.tcl]

set level [need_env HOLD_LEVEL]
set corner [need_env HOLD_CORNER]
set report [need_env HOLD_REPORT]
foreach lib [need_env HOLD_LIBS] {
  read_liberty [need_file $lib]
}
read_db [need_file [need_env HOLD_DB]]
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL setup: $::env(HOLD_DB) holds no block $level"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The port budgets count from the registers' mean clock arrival, so the
# wires are read before the constraints and again after them, as for the
# level's own timing reports.
set spef [need_file [need_env HOLD_SPEF]]
set ::clock_tree_built 1
read_spef $spef
read_sdc [need_file [need_env HOLD_SDC]]

# The test modes' phases are timed beside clk, as the test modes'
# constraints create them, so that a buffer on a phase's path is classed by
# it too.
if {[info exists ::env(HOLD_PHASE_SDC)] && $::env(HOLD_PHASE_SDC) ne ""} {
  source [need_file $::env(HOLD_PHASE_SDC)]
  set phases [get_clocks scan_phase*]
  set_false_path -from [get_clocks clk] -to $phases
  set_false_path -from $phases -to [get_clocks clk]
  set_false_path -hold -from [get_clocks tck] -to $phases
  set_false_path -hold -from $phases -to [get_clocks tck]
}
set_propagated_clock [all_clocks]
read_spef $spef

# Hold buffers and the endpoints that each one reaches
set buffers [dict create]
set ends [dict create]
set served [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_buffer_master $master] || ![is_hold_cell $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [sta::db_to_sta_pin $iterm]
    }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set names {}
  foreach end [get_fanout -from $output -endpoints_only] {
    set name [get_full_name $end]
    dict set ends $name $end
    dict lappend served $name $output
    lappend names $name
  }
  dict set buffers [$inst getName] [list $area $names]
}

# Endpoint classes
#
# Each endpoint is judged by its worst hold path through the buffers that
# serve it. Scan inputs (SI of the scan flops, scan_in of a partition) come
# first, then macro inputs, then paths from an input with a minimum delay
# of 0, then register paths by their launch and capture clocks.
proc external_delay {end through} {
  with_output_to_variable text {
    report_checks -to $end -through $through -path_delay min -format full -digits 3
  }
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay$} $text -> delay]} {
    return $delay
  }
  return {}
}

proc endpoint_class {end path through} {
  set start [get_property $path startpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {![get_property $end is_port]} {
    set pin [get_property $end lib_pin_name]
    set cell [get_cells -of_objects $end]
    if {[get_property $cell is_sequential] && $pin eq "SI"} {
      return {"scan paths in shift" ""}
    }
    if {[get_property $cell is_macro]} {
      if {[string match {scan_in*} $pin]} {
        return {"scan paths in shift" ""}
      }
      return [list "macro inputs" [get_property $cell ref_name]]
    }
  }
  if {[get_property $start is_port]} {
    set delay [external_delay $end $through]
    if {$delay eq ""} {
      lappend ::unparsed [get_full_name $end]
      return {other ""}
    }
    if {$delay != 0} {
      return {other ""}
    }
    return [list "port paths, minimum input delay 0" [regsub {\[[0-9]+\]$} [get_full_name $start] ""]]
  }
  if {$launch ne "" && $capture ne ""} {
    return [list "registers, [get_name $launch] to [get_name $capture]" ""]
  }
  return {other ""}
}

set unparsed {}
set judged [dict create]
dict for {name through} $served {
  set end [dict get $ends $name]
  set paths [find_timing_paths -to $end -through $through -path_delay min]
  if {$paths eq ""} {
    continue
  }
  # one path for each clock that reaches the end; the worst decides
  set path [lindex [lsort -real -index 1 [lmap found $paths {list $found [get_property $found slack]}]] 0 0]
  dict set judged $name [list {*}[endpoint_class $end $path $through] \
    [get_property $path slack] [llength $through]]
}

# Rows of the table: endpoints, buffers, their area and the worst slack of
# each class, and of each input bus or macro within a class
set rows [dict create]
proc add {keys endpoints buffers area slack} {
  foreach key $keys {
    if {![dict exists $::rows $key]} {
      dict set ::rows $key [list 0 0 0.0 $slack]
    }
    lassign [dict get $::rows $key] count buffered sum worst
    dict set ::rows $key [list [expr {$count + $endpoints}] [expr {$buffered + $buffers}] \
      [expr {$sum + $area}] [expr {min($worst, $slack)}]]
  }
}
proc row_keys {class detail} {
  return [expr {$detail eq "" ? [list $class] : [list $class "$class\t$detail"]}]
}

dict for {name entry} $judged {
  lassign $entry class detail slack
  add [row_keys $class $detail] 1 0 0.0 $slack
}

# A buffer counts once, under the class of the worst endpoint that it
# serves. One with no timed hold path to any endpoint cannot be placed.
set stray {}
dict for {buffer entry} $buffers {
  lassign $entry area names
  set worst {}
  foreach name $names {
    if {[dict exists $judged $name]} {
      set judgement [dict get $judged $name]
      if {$worst eq "" || [lindex $judgement 2] < [lindex $worst 2]} {
        set worst $judgement
      }
    }
  }
  if {$worst eq ""} {
    lappend stray $buffer
    continue
  }
  lassign $worst class detail slack
  add [row_keys $class $detail] 0 1 $area $slack
}

# Report
set area 0.0
dict for {buffer entry} $buffers {
  set area [expr {$area + [lindex $entry 0]}]
}
set lines {}
lappend lines [format "%s at the %s corner: %d hold buffers, %.1f um2, reaching %d endpoints, %d of them with a hold path through a buffer" \
  $level $corner [dict size $buffers] $area [dict size $served] [dict size $judged]]
lappend lines ""
lappend lines [format "%-40s %9s %8s %9s %11s" class endpoints buffers "area um2" "worst (ps)"]

set ranks {"port paths, minimum input delay 0" 0 "scan paths in shift" 1 "macro inputs" 2 other 9}
set order {}
foreach key [dict keys $rows] {
  lassign [split $key \t] class detail
  set rank [expr {[dict exists $ranks $class] ? [dict get $ranks $class] : 5}]
  lappend order [list $rank $class $detail $key]
}
foreach item [lsort -integer -index 0 [lsort -index 1 [lsort -index 2 $order]]] {
  lassign $item rank class detail key
  lassign [dict get $rows $key] count buffered sum worst
  set label [expr {$detail eq "" ? $class : "  $detail"}]
  lappend lines [format "%-40s %9d %8d %9.1f %11.1f" $label $count $buffered $sum $worst]
}

lappend lines ""
lappend lines [format "%-9s %8s  %-34s %s" "slack ps" buffers class endpoint]
set listed {}
dict for {name entry} $judged {
  lappend listed [list $name {*}$entry]
}
foreach item [lrange [lsort -real -index 3 $listed] 0 19] {
  lassign $item name class detail slack count
  lappend lines [format "%9.1f %8d  %-34s %s" $slack $count $class $name]
}

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[dict size $buffers] == 0} {
  puts "PASS hold-classes/$level: no hold buffers"
  exit 0
}
set failures 0
if {[llength $stray]} {
  puts "FAIL hold-classes/$level: [llength $stray] hold buffers reach no endpoint with a hold path through them ([lrange $stray 0 4])"
  incr failures
}
if {[llength $unparsed]} {
  puts "FAIL hold-classes/$level: no input delay found in the paths to [llength $unparsed] endpoints ([lrange $unparsed 0 4])"
  incr failures
}
if {$failures == 0} {
  puts "PASS hold-classes/$level: [dict size $buffers] hold buffers, [dict size $judged] endpoints, each in one class"
}
exit [expr {$failures ? 1 : 0}]
