# Static IR drop of one level, from a table of power per instance

read_db $::env(IR_DB)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set level $::env(IR_LEVEL)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY_V)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

# layer resistance
# The platform leaves M8 and M9 without resistance, so the top's values from
# the extraction rules are loaded for every level alike.
source $::env(IR_LAYER_RC)
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts [format "layer %s: %.4f ohm a square" [$layer getName] [$layer getResistance]]
  }
}
foreach name {M8 M9} {
  if {[[[ord::get_db_tech] findLayer $name] getResistance] <= 0.0} {
    error "layer $name has no resistance"
  }
}

# power table
# Rows of the top's own cells are charged as they are. At the top each
# partition is one block charged with the sum of its rows, and a partition
# alone is charged with the rows of its heaviest copy.
set table [open $::env(IR_POWER_TABLE)]
gets $table header
array set block_w {}
array set rows {}
while {[gets $table line] >= 0} {
  lassign [split $line \t] owner name cell liberty_w added_w power_w
  lappend rows($owner) $name $power_w
  if {![info exists block_w($owner)]} {
    set block_w($owner) 0.0
  }
  set block_w($owner) [expr {$block_w($owner) + $power_w}]
}
close $table

set partitions [lsort [lsearch -all -inline -not [array names block_w] hacc_top]]
if {[llength $partitions] != 4} {
  error "expected 4 partitions in $::env(IR_POWER_TABLE), found [llength $partitions]"
}

array set charge {}
if {$level eq "hacc_top"} {
  foreach {name power_w} $rows(hacc_top) {
    set charge($name) $power_w
  }
  foreach partition $partitions {
    set charge($partition) $block_w($partition)
  }
} else {
  set heaviest [lindex $partitions 0]
  foreach partition $partitions {
    if {$block_w($partition) > $block_w($heaviest)} {
      set heaviest $partition
    }
  }
  puts [format "partition charged as %s, %.3f mW" $heaviest [expr {1e3 * $block_w($heaviest)}]]
  foreach {name power_w} $rows($heaviest) {
    set charge($name) $power_w
  }
}

# Every instance gets a figure, zero where the table has none, so that no
# cell falls back on a default activity. Some names in the database keep
# the escapes of the netlist that they came from, and the table has none.
set charged_w 0.0
set charged 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power_w 0.0
  if {[info exists charge($name)]} {
    set power_w [expr {$scale * $charge($name)}]
    set charged_w [expr {$charged_w + $power_w}]
    incr charged
    unset charge($name)
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power_w
}
set missing [array names charge]
if {[llength $missing] > 0} {
  error "[llength $missing] instances of $::env(IR_POWER_TABLE) are not in $::env(IR_DB), such as [lindex $missing 0]: the table belongs to another database"
}
puts [format "charged: %d instances, %.3f mW at %.2f times the workload" $charged [expr {1e3 * $charged_w}] $scale]

# supply points: x, y in um, a point size and the voltage
proc write_sources {file points voltage} {
  set handle [open $file w]
  foreach {x y} $points {
    puts $handle [format "%.3f,%.3f,0.01,%g" $x $y $voltage]
  }
  close $handle
  return [expr {[llength $points] / 2}]
}

# Bumps come from the top's sign-off configuration, as points on M9 under
# each pad. A partition is fed over its M5 supply pins, one point a micron.
proc bump_points {file net} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set first [lsearch -regexp $lines "^sources\\.$net\\s*="]
  if {$first < 0} {
    error "no sources.$net in $file"
  }
  set points {}
  foreach line [lrange $lines [expr {$first + 1}] end] {
    if {[regexp {^\s*\]} $line]} {
      break
    }
    if {![regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
      continue
    }
    if {$layer ne "M9"} {
      error "sources.$net in $file: a point on $layer, not on M9"
    }
    lappend points $x $y
  }
  return $points
}

proc pin_points {block net layer} {
  set micron [$block getDbUnitsPerMicron]
  set points {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}]
        for {set y [expr {double([$box yMin]) / $micron}]} {$y <= [$box yMax] / double($micron)} {set y [expr {$y + 1.0}]} {
          lappend points $x $y
        }
      }
    }
  }
  return $points
}

# analysis
# The drop of a rail is read at the supply pins of its instances, from the
# voltage file: VDD below the supply, VSS above ground.
set results [open [file join $out_dir results.tsv] w]
puts $results "level\tnet\tpower_mw\tsources\tdrop_mv\tdrop_pct\tworst_at\tpartition_drop_mv\tpartition_drop_pct\tpartition_worst"
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  if {$level eq "hacc_top"} {
    set points [bump_points $::env(IR_BUMPS) $net]
  } else {
    set points [pin_points $block $net M5]
  }
  set source_file [file join $out_dir $net.sources]
  set source_count [write_sources $source_file $points $voltage]
  if {$source_count == 0} {
    error "no supply points for $net"
  }
  set voltage_file [file join $out_dir $net.voltage.csv]
  file delete $voltage_file
  check_power_grid -net $net
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file

  set worst 0.0
  set worst_at ""
  set partition_worst 0.0
  set partition_at ""
  set pins 0
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    incr pins
    set fields [split $line ,]
    set inst [lindex $fields 0]
    set drop [expr {abs($voltage - [lindex $fields end])}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at $inst
    }
    if {[lsearch -exact $partitions $inst] >= 0 && $drop > $partition_worst} {
      set partition_worst $drop
      set partition_at $inst
    }
  }
  close $handle
  set worst_at [string map {\\ {}} $worst_at]
  if {$pins == 0} {
    error "no instance voltages in $voltage_file"
  }
  if {$level eq "hacc_top" && $partition_at eq ""} {
    error "no partition pins in $voltage_file"
  }

  puts [format "%s %s: %.3f mV (%.3f%%) at %s, fed at %d points" $level $net \
    [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] $worst_at $source_count]
  if {$level eq "hacc_top"} {
    puts [format "%s %s at the partitions: %.3f mV (%.3f%%) at %s" $level $net \
      [expr {1e3 * $partition_worst}] [expr {100.0 * $partition_worst / $supply}] $partition_at]
  }
  puts $results [format "%s\t%s\t%.4f\t%d\t%.4f\t%.4f\t%s\t%.4f\t%.4f\t%s" $level $net \
    [expr {1e3 * $charged_w}] $source_count [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] \
    $worst_at [expr {1e3 * $partition_worst}] [expr {100.0 * $partition_worst / $supply}] \
    [expr {$partition_at eq "" ? "-" : $partition_at}]]
}
close $results
