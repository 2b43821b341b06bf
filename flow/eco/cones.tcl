# Fan-in cones of the registers that a functional change touches
#
# Run twice: first on the netlist of the release, which writes each
# endpoint's signature, then on the netlist of the changed RTL, which
# compares and writes the cones of the endpoints that differ, with the new
# registers, for the ECO on the routed database. The synthesis rebuilds
# logic far from the change (4,000 endpoints differed by structure), so
# each endpoint is compared by its logic function over random patterns.
# An endpoint whose function differs on few patterns could pass as
# unchanged: the equivalence check of the ECO's netlist against the new
# netlist is what proves it.

source [file join [file dirname [info script]] netlist.tcl]

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
if {[file extension $::env(ECO_NETLIST)] eq ".odb"} {
  read_db $::env(ECO_NETLIST)
} else {
  read_verilog $::env(ECO_NETLIST)
  link_design hacc_top
}
set block [ord::get_db_block]

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match fakeram* $name] || [string match hacc_slice $name]} {
    return block
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[$master isSequential]} {
    return register
  }
  if {[string match TIE* $name]} {
    return tie
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  return logic
}

# Each net's value under 512 random patterns, one bit a pattern. A leaf
# (register output, port or block pin) takes patterns from its name, so that
# the same leaf has the same patterns in both netlists, and each cell
# computes its Liberty function on them. Two endpoints of equal logic then
# read the same, however the synthesis built it.
set ::width 512
set ::mask [expr {(1 << $::width) - 1}]
proc patterns {name} {
  set value 0
  for {set word 0} {$word < $::width / 32} {incr word} {
    set value [expr {($value << 32) | [zlib crc32 "$word:$name"]}]
  }
  return $value
}

set ::functions [dict create]
proc cell_function {master pin} {
  set key $master/$pin
  if {![dict exists $::functions $key]} {
    set text [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    if {$text eq ""} {
      utl::error FLW 63 "no function for $master/$pin"
    }
    set body [string map {! ~ * & + |} $text]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$v(\1)} body
    dict set ::functions $key "expr {($body) & \$::mask}"
  }
  return [dict get $::functions $key]
}

set ::signatures [dict create]
proc signature {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {[dict exists $::signatures $name]} {
    return [dict get $::signatures $name]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set result [expr {[llength $ports] ? [patterns "P:[lindex $ports 0]"] : 0}]
  } else {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    switch [cell_kind $inst] {
      block { set result [patterns "M:[$inst getName]/$pin"] }
      gate { set result [patterns "G:[$inst getName]"] }
      register {
        set result [patterns "R:[register_name [$inst getName]]"]
        if {$pin eq "QN"} {
          set result [expr {~$result & $::mask}]
        }
      }
      tie {
        set result [expr {[string match TIEHI* [[$inst getMaster] getName]] ? $::mask : 0}]
      }
      default {
        set body [cell_function [[$inst getMaster] getName] $pin]
        array unset v
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set v([[$iterm getMTerm] getName]) [signature [$iterm getNet]]
          }
        }
        set result [eval $body]
      }
    }
  }
  dict set ::signatures $name $result
  return $result
}

# endpoints: register data, clock gate enables, block inputs, output ports
proc endpoints {} {
  set result {}
  foreach inst [$::block getInsts] {
    set kind [cell_kind $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      switch $kind {
        register {
          if {$pin eq "CLK"} {
            continue
          }
          lappend result [list "R:[register_name [$inst getName]]/$pin" $iterm]
        }
        gate {
          if {$pin eq "CLK"} {
            continue
          }
          lappend result [list "G:[$inst getName]/$pin" $iterm]
        }
        block {
          lappend result [list "M:[$inst getName]/$pin" $iterm]
        }
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend result [list "P:[$bterm getName]" $bterm]
    }
  }
  return $result
}

set table [dict create]
foreach entry [endpoints] {
  lassign $entry key term
  dict set table $key [format %llx [signature [$term getNet]]]
}

if {$::env(ECO_PASS) eq "release"} {
  set out [open $::env(ECO_SIGNATURES) w]
  dict for {key value} $table {
    puts $out [list $key $value]
  }
  close $out
  # every net's value, so that the new cones can stop at logic that the
  # release already has
  set out [open $::env(ECO_NET_SIGNATURES) w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      set driver [driver_of $net]
      if {$driver ne ""} {
        puts $out [list [$net getName] [format %llx [signature $net]] \
          "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      }
    }
  }
  close $out
  utl::info FLW 60 "[dict size $table] endpoint signatures of the release's netlist"
  exit
}

# Compare with the release
set release [dict create]
set file [open $::env(ECO_SIGNATURES)]
while {[gets $file line] >= 0} {
  dict set release [lindex $line 0] [lindex $line 1]
}
close $file

set changed {}
foreach entry [endpoints] {
  lassign $entry key term
  if {![dict exists $release $key] || [dict get $release $key] ne [dict get $table $key]} {
    lappend changed $entry
  }
}
set removed {}
dict for {key value} $release {
  if {![dict exists $table $key]} {
    lappend removed $key
  }
}

# registers of the new netlist that the release lacks
set release_registers [dict create]
dict for {key value} $release {
  if {[regexp {^R:(.*)/[^/]+$} $key -> name]} {
    dict set release_registers $name 1
  }
}
set new_registers {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "register" && ![dict exists $release_registers [register_name [$inst getName]]]} {
    lappend new_registers $inst
  }
}

# clock source of a register: the first cell behind buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "P:[lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Nets of the release by their values, not constant; the first name of
# each value serves. A net serves only where the layout still has it with
# the same driver: the repair remaps and removes cells, and a name alone
# may then carry other logic.
set layout_drivers [dict create]
set file [open $::env(ECO_DRIVERS)]
while {[gets $file line] >= 0} {
  dict set layout_drivers {*}$line
}
close $file
set existing [dict create]
set file [open $::env(ECO_NET_SIGNATURES)]
while {[gets $file line] >= 0} {
  lassign $line name value driver
  if {![dict exists $existing $value] && [dict exists $layout_drivers $name]
      && [dict get $layout_drivers $name] eq $driver} {
    dict set existing $value $name
  }
}
close $file
set constants [list [format %llx 0] [format %llx $::mask]]

# cones of the changed endpoints
set cone_cells [dict create]
set leaves [dict create]
set pending {}
set endpoint_nets {}
foreach entry $changed {
  lappend pending [[lindex $entry 1] getNet]
  lappend endpoint_nets [[[lindex $entry 1] getNet] getName]
}
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    dict set leaves [$net getName] [list port [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]]
    continue
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  set value [format %llx [signature $net]]
  if {[cell_kind $inst] in {logic buffer} && [dict exists $existing $value] && $value ni $constants
      && [lsearch -exact $endpoint_nets [$net getName]] < 0} {
    dict set leaves [$net getName] [list existing [dict get $existing $value]]
    continue
  }
  switch [cell_kind $inst] {
    block { dict set leaves [$net getName] [list block [$inst getName] $pin] }
    gate { dict set leaves [$net getName] [list gate [$inst getName] $pin] }
    register { dict set leaves [$net getName] [list register [register_name [$inst getName]] $pin] }
    default {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
          if {[$iterm isInputSignal]} {
            lappend pending [$iterm getNet]
          }
        }
      }
      dict set cone_cells [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
  }
}

set out [open $::env(ECO_CONES) w]
puts $out "# Generated by flow/eco/cones.tcl from [file tail $::env(ECO_NETLIST)]: cones of the changed endpoints"
puts $out "set eco_endpoints {"
foreach entry $changed {
  lassign $entry key term
  puts $out "  [list [list $key [[$term getNet] getName]]]"
}
puts $out "}"
puts $out "set eco_removed_endpoints [list $removed]"
puts $out "set eco_registers {"
foreach inst $new_registers {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  puts $out "  [list [list [register_name [$inst getName]] [$inst getName] [[$inst getMaster] getName] \
    [clock_source [$inst findITerm CLK]] $pins]]"
}
puts $out "}"
puts $out "set eco_register_names {"
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "register"} {
    puts $out "  [list [list [register_name [$inst getName]] [$inst getName]]]"
  }
}
puts $out "}"
puts $out "set eco_cells {"
dict for {name value} $cone_cells {
  puts $out "  [list [list $name {*}$value]]"
}
puts $out "}"
puts $out "set eco_leaves {"
dict for {name value} $leaves {
  puts $out "  [list [list $name {*}$value]]"
}
puts $out "}"
close $out

utl::info FLW 61 "[llength $changed] endpoints changed, [llength $removed] gone, [llength $new_registers] new registers, [dict size $cone_cells] cells in their cones, [dict size $leaves] leaf nets"
foreach entry $changed {
  utl::info FLW 62 "changed: [lindex $entry 0]"
}
