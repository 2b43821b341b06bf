# Routed level made ready for the floorplan check, and its signal layers

source [file join [file dirname [info script]] check_env.tcl]

set def_file [need_env FINAL_DEF]
set top_layer [need_env FINAL_TOP_LAYER]
foreach lef [need_env FINAL_LEFS] {
  read_lef $lef
}
if {![file isfile $def_file]} {
  puts "FAIL setup: $def_file is missing"
  exit 1
}
read_def $def_file
set block [ord::get_db_block]
set tech [$block getTech]
set failures 0

proc report {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc level_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

proc via_top_level {name} {
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [$::tech findVia $name]
  }
  if {$via eq "NULL"} {
    return -1
  }
  return [level_of [[$via getTopLayer] getName]]
}

# Signal wires
# The database offers no walk over wire segments here, so the routed
# statements of the DEF's NETS section are read as text: the layer after
# ROUTED or NEW, and the top layer of every via on the way.
set limit [level_of $top_layer]
if {$limit == 0} {
  puts "FAIL setup: $top_layer is no routing layer"
  exit 1
}
set file [open $def_file]
set in_nets 0
set net ""
set routed 0
set high [dict create]
set unknown {}
set tokens 0
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS\s+\d+\s*;} $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set net $name
    continue
  }
  foreach {-> layer rest} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)([^+;]*)} $line] {
    incr tokens
    set level [level_of $layer]
    if {$level == 0} {
      lappend unknown $layer
    } elseif {$level > $limit} {
      dict lappend high $net $layer
    }
    foreach word $rest {
      if {[regexp {^[()*\d-]} $word]} {
        continue
      }
      if {[regexp {^(MASK|RECT|VIRTUAL|TAPER|TAPERRULE|STYLE|N|S|E|W|FN|FS|FE|FW)$} $word]} {
        continue
      }
      set level [via_top_level $word]
      if {$level < 0} {
        lappend unknown $word
      } elseif {$level > $limit} {
        dict lappend high $net $word
      }
    }
  }
}
close $file
if {!$in_nets || $tokens == 0} {
  puts "FAIL setup: no routed signal nets in $def_file"
  exit 1
}
set unknown [lsort -unique $unknown]
report [expr {[llength $unknown] == 0}] wire-layers-read \
  "$tokens routed statements read[expr {[llength $unknown] ? ", unknown layers or vias: [lrange $unknown 0 4]" : ""}]"
report [expr {[dict size $high] == 0}] signal-wires \
  "[dict size $high] signal nets with wires or vias above $top_layer[expr {[dict size $high] ? ": [lrange [dict keys $high] 0 4]" : ""}]"

# Fill and decaps, the cells of class CORE SPACER, go in at the end of the
# flow and stand where the placement left space, so the copy for the
# utilization and keep-out checks leaves them out. Taps stay.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed fill and decap cells"
write_def [need_env FINAL_CHECK_DEF]

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
