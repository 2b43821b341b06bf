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

# The first stage's flops have only QN, and the inverter behind each one
# drives the first hop across u_slice0 (about 95 um). From an INVx1 the
# repair rebuilt that hop with four or five small buffers a bit, so the
# inverter becomes an INVx13 beside its flop and is kept out of the repair
# with its net. That keeps both the polarity and the cell count.
set launch_master [[ord::get_db] findMaster INVx13_ASAP7_75t_L]
set launchers 0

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

  # launch inverter, in place of the cells between the two stages, which
  # timing-driven placement may have made a chain of buffers
  set chain {}
  set chain_net $net
  while {1} {
    set driver ""
    foreach iterm [$chain_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $chain] > 40} {
      set names {}
      foreach cell $chain {
        lappend names "[$cell getName] ([[$cell getMaster] getName])"
      }
      utl::error FLW 15 "through-bus bit [$inst getName] has no first-stage flop behind it: [join $names {, }], net [$chain_net getName]"
    }
    if {[[$driver getMaster] isSequential]} {
      break
    }
    lappend chain $driver
    set chain_net [[$driver findITerm A] getNet]
  }
  set inverters 0
  foreach cell $chain {
    if {[string match INV* [[$cell getMaster] getName]]} {
      incr inverters
    }
  }
  if {$inverters % 2 != 1} {
    utl::error FLW 16 "through-bus bit [$inst getName] has $inverters inverters behind its first stage"
  }
  foreach cell $chain {
    set output [[$cell findITerm Y] getNet]
    if {[llength [$output getITerms]] != 2} {
      utl::error FLW 17 "through-bus bit [$inst getName]: [$cell getName] drives more than the bus"
    }
  }
  foreach cell $chain {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {$output ne $net} {
      odb::dbNet_destroy $output
    }
  }
  set launcher [odb::dbInst_create $block $launch_master "feat_launch_$bits"]
  [$launcher findITerm A] connect $chain_net
  [$launcher findITerm Y] connect $net
  lassign [$driver getLocation] flop_x flop_y
  $launcher setLocation [expr {$flop_x + [[$driver getMaster] getWidth]}] $flop_y
  $launcher setPlacementStatus PLACED
  $launcher setDoNotTouch 1
  [$block findRegion feat_stage1] addInst $launcher
  lappend repeater_nets $net
  incr launchers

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
utl::info FLW 14 "$bits through-bus bits got $repeaters repeaters and $launchers launch inverters"
