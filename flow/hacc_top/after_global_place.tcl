# After global placement: scan chains, port buffers and through-bus repeaters

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] feat_repeaters.tcl]
