# Floorplan and scan targets of a placed level
#
# Reads a placed DEF with its LEFs and holds it to the targets of the
# specification's floorplan: utilization, keep-outs, pin sides, macro
# orientation, scan chains and routing layers. Every failed item prints a
# FAIL line and the script exits 1; a missing input is a failure too.

source [file join [file dirname [info script]] check_env.tcl]

set level [need_env CHECK_LEVEL]
set def_file [need_env CHECK_DEF]
set config_file [need_env CHECK_CONFIG]
foreach lef [need_env CHECK_LEFS] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

proc setting {name} {
  set file [open $::config_file]
  set text [read $file]
  close $file
  if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    return $value
  }
  return ""
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_filler_like {inst} {
  set class [[$inst getMaster] getType]
  return [expr {$class in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Utilization: cells, taps and macros over the core
proc utilization {} {
  set core_area [expr {[microns [$::core dx]] * [microns [$::core dy]]}]
  set used 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

# Keep-outs: no standard cell other than taps and end caps within the halo
# beside a macro
proc check_halos {halo_x} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {[is_macro $inst]} {
      lappend macros [$inst getBBox]
    }
  }
  set inside 0
  foreach inst [$::block getInsts] {
    if {[is_macro $inst] || [is_filler_like $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set left [expr {[$macro xMin] - $halo_x * $::dbu}]
      set right [expr {[$macro xMax] + $halo_x * $::dbu}]
      if {[$box xMax] > $left && [$box xMin] < $right
          && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
        incr inside
        break
      }
    }
  }
  report [expr {$inside == 0}] keep-outs "$inside cells within $halo_x um of a macro"
}

# Pin sides: each listed port has its shapes on the named edge
proc pin_edge {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    return missing
  }
  set box [$port getBBox]
  if {[$box yMax] >= [$::die yMax]} {
    return north
  }
  if {[$box yMin] <= [$::die yMin]} {
    return south
  }
  if {[$box xMin] <= [$::die xMin]} {
    return west
  }
  if {[$box xMax] >= [$::die xMax]} {
    return east
  }
  return inside
}

proc check_pin_sides {sides} {
  set wrong {}
  set count 0
  foreach {pattern edge} $sides {
    foreach port [$::block getBTerms] {
      if {[string match $pattern [$port getName]]} {
        incr count
        if {[pin_edge [$port getName]] ne $edge} {
          lappend wrong "[$port getName] on [pin_edge [$port getName]], not $edge"
        }
      }
    }
  }
  set unlisted 0
  foreach port [$::block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set listed 0
    foreach {pattern edge} $sides {
      if {[string match $pattern [$port getName]]} {
        set listed 1
      }
    }
    if {!$listed} {
      incr unlisted
      lappend wrong "[$port getName] has no side"
    }
  }
  report [expr {[llength $wrong] == 0}] pin-sides \
    "$count pins checked; [llength $wrong] wrong[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}

# Layers: signal routing and pins no higher than the top layer, supply
# wires no higher than the top supply layer
proc layer_number {name} {
  return [[[$::block getTech] findLayer $name] getRoutingLevel]
}

proc check_layers {top_signal top_supply} {
  set configured [setting MAX_ROUTING_LAYER]
  report [expr {$configured eq $top_signal}] routing-layer \
    "MAX_ROUTING_LAYER is '$configured', the target $top_signal"

  set limit [layer_number $top_signal]
  set high {}
  foreach port [$::block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend high [$port getName]
        }
      }
    }
  }
  report [expr {[llength $high] == 0}] pin-layers \
    "[llength $high] signal pins above $top_signal[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"

  set supply_limit [layer_number $top_supply]
  set highest 0
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set highest [expr {max($highest, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  report [expr {$highest > 0 && $highest <= $supply_limit}] supply-layers \
    "highest supply wire on routing level $highest, the limit $top_supply (level $supply_limit)"
}

# Scan chains: trace each chain from scan_in[k] through the SI pins, across
# buffers and inverters, to scan_out[k]; every scan flop lies on one chain
proc next_on_chain {net} {
  set found {}
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue] > 0 && [dict size $visited] < 64} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return [list end [llength $found]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc check_chains {count first_port exempt_patterns} {
  set scan_flops {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_flops [$inst getName]
    }
  }
  set seen [dict create]
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first_port + $chain}]
    set port [$::block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend broken "scan_in\[$index\] missing or unconnected"
      continue
    }
    set net [$port getNet]
    set length 0
    set steps 0
    while {1} {
      lassign [next_on_chain $net] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$index\]"} {
          lappend broken "chain $index ends at $object"
        }
        break
      }
      if {$kind eq "end" || [incr steps] > 100000} {
        lappend broken "chain $index stops after $length flops ($object successors)"
        break
      }
      dict incr seen [$object getName]
      incr length
      set net [output_net $object]
      if {$net eq "NULL"} {
        lappend broken "chain $index: [$object getName] has no output net"
        break
      }
    }
    lappend lengths $length
  }
  set missing 0
  set twice 0
  foreach name $scan_flops {
    if {![dict exists $seen $name]} {
      incr missing
    } elseif {[dict get $seen $name] > 1} {
      incr twice
    }
  }
  set plain 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|ASYNC_DFF|DFFASR)} $master]} {
      continue
    }
    set exempt 0
    foreach pattern $exempt_patterns {
      if {[string match $pattern [$inst getName]]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      incr plain
    }
  }
  set balanced [expr {[llength $lengths] == $count
                      && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}]
  report [expr {[llength $broken] == 0 && $missing == 0 && $twice == 0 && $balanced}] chains \
    "$count chains of lengths {$lengths}; [llength $scan_flops] scan flops, $missing on no chain, $twice on two[expr {[llength $broken] ? "; [lrange $broken 0 3]" : ""}]"
  report [expr {$plain == 0}] scan-flops "$plain flops outside the chains that are not exempt ($exempt_patterns)"
}

# Macro orientation: each bank's pin edge (west in R0, east when mirrored)
# faces open core, neither the core's edge nor another bank
proc check_bank_orientation {} {
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {int(1.0 * $dbu)}]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend boxes [list $inst [$inst getBBox]]
    }
  }
  set wrong {}
  foreach entry $boxes {
    lassign $entry inst box
    switch [$inst getOrient] {
      R0 { set x [expr {[$box xMin] - $reach}] }
      MY { set x [expr {[$box xMax] + $reach}] }
      default {
        lappend wrong "[$inst getName] [$inst getOrient]"
        continue
      }
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set blocked [expr {$x <= [$::core xMin] || $x >= [$::core xMax]}]
    foreach other $boxes {
      set other_box [lindex $other 1]
      if {$x > [$other_box xMin] && $x < [$other_box xMax] && $y > [$other_box yMin] && $y < [$other_box yMax]} {
        set blocked 1
      }
    }
    if {$blocked} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  report [expr {[llength $boxes] == 8 && [llength $wrong] == 0}] macro-orientation \
    "[llength $boxes] banks; [llength $wrong] with pins not facing open core[expr {[llength $wrong] ? ": $wrong" : ""}]"
}

# Top level: outline, partitions in one row, channels, spill banks
proc check_top_outline {} {
  set width [microns [$::die dx]]
  set height [microns [$::die dy]]
  set ratio [expr {$width / $height}]
  report [expr {$ratio >= 2.3 && $ratio <= 2.7}] outline \
    [format "die %.2f x %.2f um, ratio %.2f, long side east-west" $width $height $ratio]

  set slices {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "hacc_slice"} {
      set box [$inst getBBox]
      lappend slices [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [$inst getName]]
    }
  }
  set slices [lsort -real -index 0 $slices]
  set names [lmap slice $slices {lindex $slice 3}]
  set channels {}
  for {set i 1} {$i < [llength $slices]} {incr i} {
    lappend channels [format %.2f [expr {[lindex $slices $i 0] - [lindex $slices [expr {$i - 1}] 1]}]]
  }
  set rows [lsort -unique -real [lmap slice $slices {lindex $slice 2}]]
  set ordered [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3}}]
  set narrow [expr {[llength $channels] == 3 && [tcl::mathfunc::max {*}$channels] <= 12.0
                    && [tcl::mathfunc::min {*}$channels] >= 0.0}]
  report [expr {[llength $slices] == 4 && [llength $rows] == 1 && $ordered && $narrow}] partitions \
    "order {$names}, channels {$channels} um (at most 12), [llength $rows] row(s)"

  set middle_x [expr {([$::die xMin] + [$::die xMax]) / 2.0}]
  set middle_y [expr {([$::die yMin] + [$::die yMax]) / 2.0}]
  set wrong {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set corner [expr {$y > $middle_y ? "north" : "south"}][expr {$x < $middle_x ? "west" : "east"}]
    set expected [expr {[string match *bank0* [$inst getName]] ? "northwest" : "northeast"}]
    if {$corner ne $expected} {
      lappend wrong "[$inst getName] in the $corner"
    }
  }
  report [expr {[llength $wrong] == 0}] spill-banks "[llength $wrong] misplaced[expr {[llength $wrong] ? ": $wrong" : ""}]"
}

# Targets by level
if {$level eq "hacc_slice"} {
  set percent [utilization]
  report [expr {abs($percent - 52.0) <= 2.0}] utilization [format "%.1f%% of the core, target 52%%" $percent]
  check_halos [setting MACRO_ROWS_HALO_X]
  check_pin_sides {
    scan_* south test_mode south scan_en south
    clk north rst_n north req_* north drain_* north spill_* north cfg_* north
    mbist_* north idle north
  }
  check_bank_orientation
  check_chains 8 0 {*meta_q*}
  check_layers M5 M5
} elseif {$level eq "hacc_top"} {
  check_top_outline
  check_halos [setting MACRO_ROWS_HALO_X]
  check_pin_sides {
    clk north rst_n north post_* north cand_* north
    feat_in* west feat_out* east
    scan_* south test_mode south tck south tms south tdi south tdo south trst_n south
  }
  check_chains 8 0 {*u_tap/* *u_phase_gen/* *meta_q* *u_rst_sync*}
  check_layers M7 M9
} else {
  puts "FAIL setup: unknown level $level"
  exit 1
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
