# Repeaters of the through-bus between its two stages

source [file join [file dirname [info script]] floorplan.tcl]

# Each bit crosses the die in one cycle on M6, over the partitions. We give
# it a repeater in each channel between the partitions, so that no hop is
# longer than about 100 um, and keep the repair steps off them. Each repeater stands at the height of its bit. Its
# output net takes a name of its own, since a netlist reader rejects a cell
# and a net of the same name.
set block [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set stops {}
for {set k 0} {$k < 3} {incr k} {
  lappend stops [expr {[slice_x $k] + $slice_width + $channel_width / 2}]
}

set stage2 [$block findRegion feat_stage2]
set repeaters 0
set repeater_nets {}
set bits 0
foreach inst [$stage2 getRegionInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set data_pin [$inst findITerm D]
  set net [$data_pin getNet]
  set y [lindex [$inst getLocation] 1]
  $data_pin disconnect
  set index 0
  foreach x $stops {
    set name "feat_repeater_${bits}_[incr index]"
    set repeater [odb::dbInst_create $block $repeater_master $name]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "feat_hop_${bits}_${index}"]
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr {round($x * $dbu)}] $y
    $repeater setPlacementStatus PLACED
    $repeater setDoNotTouch 1
    lappend repeater_nets $net
    incr repeaters
  }
  $data_pin connect $net
  incr bits
}
foreach net $repeater_nets {
  $net setDoNotTouch 1
}
utl::info FLW 14 "$bits through-bus bits got $repeaters repeaters"
