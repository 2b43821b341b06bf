# After global placement: scan chains, port buffers, through-bus repeaters
# and clock muxes

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] feat_repeaters.tcl]
source [file join [file dirname [info script]] clock_muxes.tcl]
