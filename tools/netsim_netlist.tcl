# Placed database written as a netlist for the gate-level simulations

read_db $::env(NETSIM_DB)
set block [ord::get_db_block]

# Chain lists give names as the DEF escapes them, the database may not.
proc find_flop {block name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name in the placed database"
}

# damaged copy for the negative run
# The SI of one flop is moved to the net that feeds the SI of the flop before
# it, so that flop drops out of the chain and the chain is one flop short.
set bypass_from [expr {[info exists ::env(NETSIM_BYPASS_FROM)] ? $::env(NETSIM_BYPASS_FROM) : ""}]
if {$bypass_from ne ""} {
  set before [find_flop $block $bypass_from]
  set after [find_flop $block $::env(NETSIM_BYPASS_TO)]
  set feed [[$before findITerm SI] getNet]
  set scan_pin [$after findITerm SI]
  if {$feed eq "NULL" || [$scan_pin getNet] eq "NULL"} {
    error "bypass: SI of [$before getName] or [$after getName] is not connected"
  }
  $scan_pin disconnect
  $scan_pin connect $feed
  puts "damaged: SI of [$after getName] moved to [$feed getName], bypassing [$before getName]"
}

# The D of one flop is moved to the net at the D of another. The chains
# still shift, and only a capture can see it.
set rewire_from [expr {[info exists ::env(NETSIM_REWIRE_FROM)] ? $::env(NETSIM_REWIRE_FROM) : ""}]
if {$rewire_from ne ""} {
  set source [find_flop $block $rewire_from]
  set target [find_flop $block $::env(NETSIM_REWIRE_TO)]
  set feed [[$source findITerm D] getNet]
  set data_pin [$target findITerm D]
  if {$feed eq "NULL" || [$data_pin getNet] eq "NULL" || [$data_pin getNet] eq $feed} {
    error "rewire: D of [$source getName] or [$target getName] is not connected, or both share a net"
  }
  $data_pin disconnect
  $data_pin connect $feed
  puts "damaged: D of [$target getName] moved to [$feed getName], the D of [$source getName]"
}

# taps, fill and decaps have supply pins alone and no function
source [file join [file dirname [info script]] physical_cells.tcl]

write_verilog -remove_cells $physical $::env(NETSIM_NETLIST)
puts "netlist: $::env(NETSIM_NETLIST), [llength [$block getInsts]] instances in the database"
