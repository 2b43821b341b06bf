# Repeaters of the long wires along the north strip

source [file join [file dirname [info script]] fences.tcl]

# Each queue registers the slot words and target bits that target it, so
# each word bit runs from its hash register to a flop in each of the four
# queues, 150 to 300 um along the strip, and each target bit from the
# crossbar to one queue. The repair buffered these wires with about seven
# small cells a bit. The spill banks' ports at the ends of the strip, and
# the partitions' drain and spill streams, run 140 to 280 um to the spill
# buffer and the drain merge in the middle, and the repair gave them two to
# four cells a wire. We give each of these wires a repeater about every
# 90 um on its way along the strip instead, as the through-bus has in the
# channels, and keep the repair off them. Buffers that timing-driven
# placement put on the wires are taken out first.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set hop [expr {round(90.0 * $dbu)}]

# The partitions' drain and spill pins are driven from inside the
# partition, more weakly than a repeater. With a first hop of 90 um along
# the strip and the 13 to 27 um down from the pin to the strip on top, 26
# inputs at the first repeaters behind them saw 289 to 335 ps at SS
# (kept-slew, before this change), against the aim of 288 ps. From such a
# pin the first hop is counted by its whole length, across and along, and
# ends at 60 um.
set first_hop_from_partition [expr {round(60.0 * $dbu)}]
set least_step [expr {round(10.0 * $dbu)}]

proc is_plain_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# queue inputs fed from outside the queue, the spill banks' pins and the
# partitions' drain and spill pins, each with its kind of repeater
set pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_crossbar/u_queue[0-3]/(gen_source|write_enable)} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D ENA}} {
        lappend pins $iterm slot
      }
    }
  } elseif {$master eq "fakeram_256x64" || $master eq "hacc_slice"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin eq "clk"} {
        continue
      }
      if {$master eq "hacc_slice" && ![regexp {^(drain|spill)_} $pin]} {
        continue
      }
      lappend pins $iterm stream
    }
  }
}

# driver behind any buffers, once a wire
set drivers [dict create]
foreach {pin kind} $pins {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 32 "[[$pin getInst] getName]/[[$pin getMTerm] getName] is not connected"
  }
  set driver [net_driver $net]
  while {$driver ne "" && [is_plain_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
  }
  if {$driver eq ""} {
    utl::error FLW 30 "[[$pin getInst] getName]/[[$pin getMTerm] getName] has no driver"
  }
  if {$kind eq "slot" && [string match u_crossbar/u_queue* [[$driver getInst] getName]]} {
    continue
  }
  dict set drivers $driver [list $net $kind]
}

set ::strip_repeaters {}
set wires [dict create slot 0 stream 0]
set removed 0
foreach driver [dict keys $drivers] {
  lassign [dict get $drivers $driver] net kind

  # loads behind the buffers, which are removed
  set sinks {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_plain_buffer [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }

  # a chain each way along the strip from the driver
  lassign [$driver getAvgXY] found driver_x driver_y
  set from_partition [expr {[[[$driver getInst] getMaster] getName] eq "hacc_slice"}]
  set chain_nets [list $net]
  foreach side {east west} {
    set sign [expr {$side eq "east" ? 1 : -1}]
    set side_sinks {}
    foreach sink $sinks {
      if {($side eq "east") == ([lindex $sink 1] > $driver_x)} {
        lappend side_sinks $sink
      }
    }
    set source_x $driver_x
    set source_net $net
    set first 1
    foreach sink [lsort -integer -index 1 {*}[expr {$side eq "west" ? "-decreasing" : ""}] $side_sinks] {
      lassign $sink iterm x y
      while {1} {
        if {$from_partition && $first} {
          set down [expr {abs($y - $driver_y)}]
          if {abs($x - $source_x) + $down <= $first_hop_from_partition} {
            break
          }
          set step [expr {max($first_hop_from_partition - $down, $least_step)}]
        } else {
          if {abs($x - $source_x) <= $hop} {
            break
          }
          set step $hop
        }
        set first 0
        set source_x [expr {$source_x + $sign * $step}]
        set index [llength $::strip_repeaters]
        set repeater [odb::dbInst_create $block $repeater_master "${kind}_repeater_$index"]
        [$repeater findITerm A] connect $source_net
        set source_net [odb::dbNet_create $block "${kind}_hop_$index"]
        [$repeater findITerm Y] connect $source_net
        $repeater setLocation $source_x $y
        $repeater setPlacementStatus PLACED
        lappend ::strip_repeaters $repeater
        lappend chain_nets $source_net
      }
      $iterm connect $source_net
    }
  }
  foreach chain_net $chain_nets {
    $chain_net setDoNotTouch 1
  }
  dict incr wires $kind
}
foreach repeater $::strip_repeaters {
  $repeater setDoNotTouch 1
}
adopt_fenced_cells $::strip_repeaters
utl::info FLW 31 "[dict get $wires slot] slot and target wires and [dict get $wires stream] stream and spill bank wires got [llength $::strip_repeaters] repeaters, $removed placement buffers removed"
