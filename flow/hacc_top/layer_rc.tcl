# Wire values of the platform, with M8 and M9 added

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the mesh layers no resistance, which stops the flow's
# supply analysis (PSM-0021). These are the extraction rules' values at
# minimum width.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
