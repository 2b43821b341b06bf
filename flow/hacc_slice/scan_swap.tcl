# Scan flops in place of the plain ones
#
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt on its
# scan twin of the same drive and threshold, under the same name. SI stays
# open until the chains are stitched after the first global placement.
# First stages of synchronizers (meta_q) keep their plain flop and stay off
# the chains.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match *meta_q* $name]} {
    lappend plain $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# every other flop kind would escape the chains
set other 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && ![string match *meta_q* [$inst getName]]} {
    utl::warn FLW 902 "[$inst getName] ($master_name) has no scan twin"
    incr other
  }
}
utl::info FLW 903 "scan swap: $swapped flops on SDFH, [llength $plain] synchronizer stages kept plain, $other without a twin"
