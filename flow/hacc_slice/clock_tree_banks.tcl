# Clock wires on M5, and the banks off the clock net until the tree is built

# The platform's clock wire value is M2's. The tree is routed on M4 and M5.
set_wire_rc -clock -layer M5

# The tree builder would give the banks a macro tree of their own, clocked
# far from the flops around them. Each bank port is clocked through a clock
# gate of its own; the gates' clock pins leave the clock net here and join
# the register tree in the step after it, early enough to absorb the banks'
# 50 ps hold time.
set block [ord::get_db_block]
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 911 "[$inst getName]/$pin is on no net"
    }
    set gate {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 916 "[$inst getName]/$pin is not driven by a clock gate"
    }
    set clock_iterm [$gate findITerm CLK]
    set clock_net [$clock_iterm getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 917 "[$gate getName]/CLK is not on a clock net"
    }
    lappend ::bank_clock_pins [list [$inst getName] [$gate getName] [$clock_net getName]]
    $clock_iterm disconnect
  }
}
utl::info FLW 912 "[llength $::bank_clock_pins] bank clock gates taken off the clock net"
