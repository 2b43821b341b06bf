# Placed hacc_slice written as a netlist for the equivalence check

read_db $::env(SLICE_DB)
set block [ord::get_db_block]

# damaged copy for the negative run
# The register's D input gets an inverter, so the check has a real fault to
# find. Instance names carry a suffix ($_DFF_P_ and the like) and escaped
# brackets, so both are stripped before the match.
set damaged $::env(SLICE_DAMAGED_REGISTER)
if {$damaged ne ""} {
  set flop NULL
  foreach inst [$block getInsts] {
    set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
    if {$name eq $damaged} {
      set flop $inst
      break
    }
  }
  if {$flop eq "NULL"} {
    error "no register $damaged in the placed netlist"
  }
  set data_pin [$flop findITerm D]
  set data_net [$data_pin getNet]
  set inverted [odb::dbNet_create $block damaged_data]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] damaged_inverter]
  $data_pin disconnect
  $data_pin connect $inverted
  [$inverter findITerm A] connect $data_net
  [$inverter findITerm Y] connect $inverted
  puts "damaged: D of [$flop getName] inverted"
}

# taps, fill and decaps have supply pins alone and no function
source [file join [file dirname [info script]] physical_cells.tcl]

write_verilog -remove_cells $physical $::env(SLICE_NETLIST)

# The RTL ties the scan outputs low and the layout drives them from the
# chains, so the ports go from the copy that is checked.
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells $physical $::env(SLICE_CHECK_NETLIST)
