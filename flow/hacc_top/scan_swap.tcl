# Scan flops for the top's own clock domain

set block [ord::get_db_block]
set db [ord::get_db]

# The top's domain is everything that the clock mux u_clk_mux_top drives,
# through buffers, inverters and clock gates. The slices' muxes, the TAP
# clock and the scan clock go elsewhere.
set root_pattern */u_clk_mux_top/*
set unscanned {*/meta_q*}

proc clock_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return [lmap bterm [$net getBTerms] {$bterm getName}]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^ICG} $master_name]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [$inst getName]
    }
  }
}

set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|ASYNC)} [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match $root_pattern [clock_source $clock_pin]]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }

  # DFFHQNxN becomes SDFHxN, which has the same QN output
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    lappend left_out "$name ([$master getName])"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

utl::info FLW 6 "$swapped flops of the top's domain swapped to scan flops"
foreach entry $left_out {
  utl::warn FLW 7 "no scan flop for $entry, left off the chains"
}
