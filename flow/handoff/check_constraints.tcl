# Mode constraints of a level read from its hand-off folder at one corner, on
# the netlist and the extracted wires of that corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set level $::env(HANDOFF_LEVEL)
set folder [file normalize $::env(HANDOFF_FOLDER)]
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
read_verilog $folder/$level.v
link_design $level

# Chip integration reads the constraints without the sign-off tool installed,
# so every file that they open must lie in the folder. The commands that read files
# are wrapped while the constraints are read, and those that load code or run
# programs are refused. The timer reads the caller's command text as a list,
# so each wrapper calls on with a plain list.
namespace eval guard {
  variable folder $::folder
  variable outside {}
}

proc guard::check {command path} {
  variable folder
  variable outside
  set path [file normalize $path]
  if {![string equal -length [string length $folder/] $folder/ $path]} {
    lappend outside "$command $path"
    error "$command: $path is outside the hand-off folder"
  }
}

set guarded {source open}
foreach command [info commands ::read_*] {
  lappend guarded [namespace tail $command]
}
foreach command $guarded {
  rename ::$command ::guard::original_$command
  proc ::$command {args} [format {
    ::guard::check %1$s [lindex $args %2$s]
    set command [linsert $args 0 ::guard::original_%1$s]
    uplevel 1 $command
  } $command [expr {$command eq "open" ? 0 : "end"}]]
}
set refused {load exec cd package}
foreach command $refused {
  rename ::$command ::guard::original_$command
  proc ::$command {args} [format {
    lappend ::guard::outside "%1$s $args"
    error "%1$s is refused while the constraints are read"
  } $command]
}

set failed [catch {read_sdc $sdc} message]

foreach command [concat $guarded $refused] {
  rename ::$command {}
  rename ::guard::original_$command ::$command
}
if {[llength $guard::outside]} {
  foreach access $guard::outside {
    puts "FAIL constraints: [file tail $sdc] reaches outside the folder: $access"
  }
  exit 1
}
if {$failed} {
  puts "FAIL constraints: [file tail $sdc] does not read: $message"
  exit 1
}
set_propagated_clock [all_clocks]
read_spef $folder/${level}_$corner.spef

# Outputs left open, such as the carry of some adders, have no wire and so no
# parasitics. Every other driver must have them.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
set open 0
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || $net eq "NULL"} {
    incr open
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    puts "unannotated driver $name"
    incr missing
  } else {
    incr open
  }
}
puts "parasitics: $missing drivers without, $open open outputs"
puts "clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"

source [file join [file dirname [info script]] port_slacks.tcl]
write_port_slacks $::env(HANDOFF_SLACKS)

if {$missing} {
  exit 1
}
