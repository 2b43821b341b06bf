# Cell count of the synthesized hacc_slice by unit, and its threshold mix

foreach lib $::env(SLICE_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SLICE_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SLICE_TECH_LEF)
foreach lef $::env(SLICE_CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SLICE_NETLIST)
link_design -hier hacc_slice

# counts a module with all the modules below it
proc count_module {module} {
  set cells 0
  set area 0.0
  set macros 0
  foreach inst [$module getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } else {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  foreach child [$module getChildren] {
    lassign [count_module [$child getMaster]] child_cells child_area child_macros
    incr cells $child_cells
    set area [expr {$area + $child_area}]
    incr macros $child_macros
  }
  return [list $cells $area $macros]
}

set block [ord::get_db_block]
set top [$block getTopModule]
set estimate 21000

set out [open $::env(SLICE_CELL_COUNT) w]
puts $out [format "%-24s %-24s %8s %10s %6s" unit module cells area_um2 macros]

set units {}
foreach child [$top getChildren] {
  lappend units [list [$child getName] $child]
}
foreach unit [lsort -dictionary -index 0 $units] {
  set child [lindex $unit 1]
  lassign [count_module [$child getMaster]] cells area macros
  puts $out [format "%-24s %-24s %8d %10.1f %6d" [string map {\\ ""} [$child getName]] [[$child getMaster] getName] $cells $area $macros]
}

set glue_cells 0
set glue_area 0.0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr glue_cells
    set glue_area [expr {$glue_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts $out [format "%-24s %-24s %8d %10.1f %6s" (top) hacc_slice $glue_cells $glue_area -]

lassign [count_module $top] cells area macros
puts $out [format "%-24s %-24s %8d %10.1f %6d" total "" $cells $area $macros]
puts $out [format "\nStandard cells against the estimate of %d: %.0f%%" $estimate [expr {100.0 * $cells / $estimate}]]

# threshold mix over the standard cells
array set by_threshold {L 0 R 0 SL 0}
set flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> threshold]} {
    incr by_threshold($threshold)
  }
  if {[string match DFF* $master_name]} {
    incr flops
  }
}
puts $out "Flops: $flops"
foreach threshold {L R SL} {
  puts $out [format "%-5s %6d %5.1f%%" ${threshold}VT $by_threshold($threshold) \
    [expr {100.0 * $by_threshold($threshold) / $cells}]]
}
close $out
