# Power grid of hacc_slice, up to M5 with the supply pins on M5

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 across the whole core
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(SUPPLY_STRAP_PITCH) -offset $::env(SUPPLY_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The M5 straps run on over the banks and take their M4 supply bars, so each
# bank is fed along its whole width.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}
