# Threshold mix and hold buffer area of a routed level

source [file join [file dirname [info script]] check_env.tcl]

set level [need_env MIX_LEVEL]
set def_file [need_env MIX_DEF]
set slvt_limit [need_env MIX_SLVT_PCT]
set hold_limit [need_env MIX_HOLD_PCT]
foreach lef [need_env MIX_LEFS] {
  read_lef $lef
}
if {![file isfile $def_file]} {
  puts "FAIL setup: $def_file is missing"
  exit 1
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL setup: $def_file holds no block $level"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Taps, fill and decaps have supply pins alone. They are counted apart, and
# the limits are judged on the logic cells, because the many fill and decap
# cells would otherwise dilute both shares.
proc is_physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    return [dict get {SL slvt L lvt R rvt} $suffix]
  }
  return other
}

# Hold buffers keep the name that the repair gives them, hold followed by a
# number, under the module of the net they were put on. The name survives
# later resizing, so a hold buffer resized to another master still counts.
proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

set counts [dict create]
foreach key {logic physical slvt lvt rvt other physical_slvt logic_area physical_area hold hold_area} {
  dict set counts $key 0
}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[info exists ::env(MIX_PARTITION)] && [$master getName] eq $::env(MIX_PARTITION)} {
      lappend partitions [$inst getName]
    }
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set vt [flavour $master]
  if {[is_physical $master]} {
    dict incr counts physical
    dict set counts physical_area [expr {[dict get $counts physical_area] + $area}]
    if {$vt eq "slvt"} {
      dict incr counts physical_slvt
    }
    continue
  }
  dict incr counts logic
  dict incr counts $vt
  dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
  if {[is_hold_buffer $inst]} {
    dict incr counts hold
    dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
  }
}
if {[dict get $counts logic] == 0} {
  puts "FAIL setup: no standard cells in $def_file"
  exit 1
}

# The whole design adds the partition's own figures once for each instance
set whole $counts
if {[info exists ::env(MIX_PARTITION)]} {
  set parts_file [need_env MIX_PARTITION_COUNTS]
  if {![file isfile $parts_file]} {
    puts "FAIL setup: $parts_file is missing"
    exit 1
  }
  set file [open $parts_file]
  set parts [read $file]
  close $file
  if {[llength $partitions] == 0} {
    puts "FAIL setup: no instance of $::env(MIX_PARTITION) in $def_file"
    exit 1
  }
  dict for {key value} $counts {
    if {![dict exists $parts $key]} {
      puts "FAIL setup: $parts_file has no figure $key"
      exit 1
    }
    dict set whole $key [expr {$value + [llength $partitions] * [dict get $parts $key]}]
  }
}

if {[info exists ::env(MIX_COUNTS)]} {
  set file [open $::env(MIX_COUNTS) w]
  dict for {key value} $counts {
    puts $file "$key $value"
  }
  close $file
}

set failures 0
proc judge {name figures} {
  set logic [dict get $figures logic]
  set all [expr {$logic + [dict get $figures physical]}]
  set slvt [dict get $figures slvt]
  set slvt_pct [expr {100.0 * $slvt / $logic}]
  set slvt_all_pct [expr {100.0 * ($slvt + [dict get $figures physical_slvt]) / $all}]
  set hold_pct [expr {100.0 * [dict get $figures hold_area] / [dict get $figures logic_area]}]
  set hold_all_pct [expr {100.0 * [dict get $figures hold_area]
                          / ([dict get $figures logic_area] + [dict get $figures physical_area])}]
  set ok [expr {$slvt_pct <= $::slvt_limit}]
  puts [format "%s slvt/%s: %.2f%% of %d logic cells (%d SLVT, %d LVT, %d RVT, %d other), %.2f%% of %d with taps, fill and decaps, limit %s%%" \
    [expr {$ok ? "PASS" : "FAIL"}] $name $slvt_pct $logic $slvt [dict get $figures lvt] [dict get $figures rvt] \
    [dict get $figures other] $slvt_all_pct $all $::slvt_limit]
  incr ::failures [expr {!$ok}]
  set ok [expr {$hold_pct <= $::hold_limit}]
  puts [format "%s hold-buffers/%s: %.2f%% of %.1f um2 of logic cells (%d buffers, %.1f um2), %.2f%% with taps, fill and decaps, limit %s%%" \
    [expr {$ok ? "PASS" : "FAIL"}] $name $hold_pct [dict get $figures logic_area] [dict get $figures hold] \
    [dict get $figures hold_area] $hold_all_pct $::hold_limit]
  incr ::failures [expr {!$ok}]
}

judge $level $counts
if {[info exists ::env(MIX_PARTITION)]} {
  puts "partitions: [llength $partitions] instances of $::env(MIX_PARTITION) ([lsort $partitions])"
  judge whole $whole
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
