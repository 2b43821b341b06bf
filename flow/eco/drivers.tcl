# Driver of each signal net of the routed top, for the ECO's reuse of logic
# that the release already has

read_db $::env(ECO_LAYOUT)
set out [open $::env(ECO_DRIVERS) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $out [list [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      break
    }
  }
}
close $out
