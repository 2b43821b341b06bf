# After global placement: scan chains, port buffers, through-bus repeaters,
# clock muxes, the scan_en tree and the strip repeaters

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] feat_repeaters.tcl]
source [file join [file dirname [info script]] clock_muxes.tcl]
source [file join [file dirname [info script]] scan_en_tree.tcl]
source [file join [file dirname [info script]] strip_repeaters.tcl]
