# Arrival of each shift phase at its domain's clock mux, at the copies of
# that mux which the tree builder made, and at the registers behind each of
# them, in flat timing at one corner in the shift mode. A report, not a
# check: it fails only when it cannot read what it reports.

source [file join [file dirname [info script]] check_env.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner [need_env TIMING_CORNER]
set report [need_env PHASE_SPREAD_REPORT]

flat_read_netlists
flat_read_constraints

# rising arrival of a clock at a pin, early and late, in ps
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} [string trim $line] -> name early late] && $name eq $clock} {
      return [list $early $late]
    }
  }
  puts "FAIL setup: no rising arrival of $clock at $pin"
  exit 1
}

# register clock pins behind a pin, through buffers, inverters and the
# clock pins of clock gates, and into the partitions through their clock
# ports
proc registers_behind {pin} {
  set registers {}
  set todo [list [get_nets -of_objects [get_pins $pin]]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $load]]
        if {$inner eq ""} {
          puts "FAIL setup: no net inside [get_full_name $load]"
          exit 1
        }
        lappend todo $inner
        continue
      }
      set ref [get_property $cell ref_name]
      set lib_pin [get_property $load lib_pin_name]
      if {[regexp {^(BUF|INV|HB)} $ref] || ([string match ICG* $ref] && $lib_pin eq "CLK")} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend todo $next
          }
        }
      } elseif {$lib_pin in {CLK clk}} {
        lappend registers [get_full_name $load]
      }
    }
  }
  return $registers
}

set domains {top slice0 slice1 slice2 slice3}
set file [open $report w]
puts $file "corner $corner, shift mode; arrivals in ps after scan_clk's edge, early/late"
puts $file [format "%-12s %-42s %19s %6s %19s %19s" phase "mux copy" "test input (B1)" flops "first flop" "last flop"]
for {set k 0} {$k < 5} {incr k} {
  set clock scan_phase$k
  set domain [lindex $domains $k]
  set copies [get_cells -quiet [list u_test/u_clk_mux_$domain/u_mux clone_*_u_test_u_clk_mux_${domain}_u_mux]]
  if {[llength $copies] == 0} {
    puts "FAIL setup: no clock mux for $clock"
    exit 1
  }
  set b1_early {}
  set b1_late {}
  set all_early {}
  set all_late {}
  foreach copy $copies {
    set name [get_full_name $copy]
    lassign [rise_arrival $name/B1 $clock] early late
    lappend b1_early $early
    lappend b1_late $late
    set first 1e30
    set last -1e30
    set registers [registers_behind $name/Y]
    foreach pin $registers {
      if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] in {fakeregfile_128x64 fakeram_256x64}} {
        continue
      }
      lassign [rise_arrival $pin $clock] early_reg late_reg
      set first [expr {min($first, $early_reg)}]
      set last [expr {max($last, $late_reg)}]
      lappend all_early $early_reg
      lappend all_late $late_reg
    }
    if {[llength $registers] == 0} {
      puts "FAIL setup: no register behind $name"
      exit 1
    }
    puts $file [format "%-12s %-42s %9.1f/%-9.1f %6d %9.1f %9.1f" $clock $name $early $late \
      [llength $registers] $first $last]
  }
  set b1_spread [expr {max([tcl::mathfunc::max {*}$b1_late] - [tcl::mathfunc::min {*}$b1_late], \
    [tcl::mathfunc::max {*}$b1_early] - [tcl::mathfunc::min {*}$b1_early])}]
  set early_spread [expr {[tcl::mathfunc::max {*}$all_early] - [tcl::mathfunc::min {*}$all_early]}]
  set late_spread [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]
  puts $file [format "%-12s spread over the copies' B1: %.1f ps; over the flops: %.1f ps early, %.1f ps late" \
    $clock $b1_spread $early_spread $late_spread]
}
close $file
puts "wrote $report"
