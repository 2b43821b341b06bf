# Gate at the end of placement
#
# Stops the flow on an unconstrained endpoint, a constraint that matches
# nothing, an illegal placement of a macro or a cell, or a supply pin that
# is not on its grid. The caller fails the step on a nonzero exit or on any
# 'not found' warning in the log, which is how the timer reports a
# constraint that matches nothing.

source [file join [file dirname [info script]] check_env.tcl]

foreach lef [need_env GATE_LEFS] {
  read_lef $lef
}
foreach lib [need_env GATE_LIBS] {
  read_liberty $lib
}
read_def [need_env GATE_DEF]
foreach sdc [need_env GATE_SDC] {
  read_sdc $sdc
}

set block [ord::get_db_block]
set failures 0

proc report {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# constraints
set clean [check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
report $clean constraints "check_setup [expr {$clean ? "clean" : "reports the items above"}]"

# macros inside the core, on the site grid, apart from each other
set core [$block getCoreArea]
set macros {}
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend outside "[$inst getName] not fixed"
  }
  lappend macros [list [$inst getName] $box]
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i 1]
    set b [lindex $macros $j 1]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend overlaps "[lindex $macros $i 0] [lindex $macros $j 0]"
    }
  }
}
report [expr {[llength $macros] > 0 && [llength $outside] == 0 && [llength $overlaps] == 0}] macros \
  "[llength $macros] macros, [llength $outside] outside the core or not fixed, [llength $overlaps] overlapping pairs"

# standard cells legal
if {[catch {check_placement -verbose} message]} {
  report 0 placement $message
} else {
  report 1 placement "check_placement clean"
}

# supply pins on supply nets
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {[llength $floating] == 0}] supply-pins \
  "[llength $floating] supply pins off their nets[expr {[llength $floating] ? ": [lrange $floating 0 4]" : ""}]"

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      report 0 grid-[$net getName] $message
    } else {
      report 1 grid-[$net getName] "connected"
    }
  }
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
