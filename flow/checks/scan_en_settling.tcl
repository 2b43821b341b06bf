# Settling time of scan_en from the port to its last load, across both
# levels in flat timing at one corner. A report, not a check: it fails only
# when it cannot read what it reports.

source [file join [file dirname [info script]] check_env.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner [need_env TIMING_CORNER]
set report [need_env SETTLING_REPORT]

flat_read_netlists
flat_read_wires

# scan_en is untimed in every mode, so it is timed here from a virtual
# clock with no delay at the port and no clock at its loads
create_clock -name settling -period 100000
set_input_delay 0 -clock settling [get_ports scan_en]
set_input_transition 20 [get_ports scan_en]

set loads {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only] {
  if {[get_property $pin direction] eq "input"} {
    lappend loads $pin
  }
}
if {[llength $loads] < 1000} {
  puts "FAIL setup: scan_en reaches only [llength $loads] loads"
  exit 1
}

set latest 0.0
set latest_pin ""
set slew_at_latest 0.0
set worst_slew 0.0
foreach pin $loads {
  set arrival [get_property $pin arrival_max]
  if {$arrival eq "" || $arrival > 1e9} {
    puts "FAIL setup: no arrival of scan_en at [get_full_name $pin]"
    exit 1
  }
  set slew [get_property $pin slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
    set slew_at_latest $slew
  }
}

set out [open $report w]
puts $out [format "scan_en at %s: %d loads, last at %s, %.1f ps after the port (slew there %.1f ps), worst slew at a load %.1f ps" \
  $corner [llength $loads] $latest_pin $latest $slew_at_latest $worst_slew]
close $out
puts "PASS scan-en-settling/$corner: [llength $loads] loads, settled [format %.1f $latest] ps after the port"
