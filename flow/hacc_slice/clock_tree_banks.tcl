# Clock wires on M5, and the banks off the clock net until the tree is built

# The platform's clock wire value is M2's. The tree is routed on M4 and M5.
set_wire_rc -clock -layer M5

# The tree builder would give the banks a macro tree of their own, clocked
# far from the flops around them. Their clock pins leave the clock net here
# and join the register tree in the step after it, early enough to absorb
# the banks' 50 ps hold time.
set block [ord::get_db_block]
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 911 "[$inst getName]/$pin is not on a clock net"
    }
    lappend ::bank_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 912 "[llength $::bank_clock_pins] bank clock pins taken off the clock net"
