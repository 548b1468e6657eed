# dslash_rhs power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on the M6 straps, where the
# top joins them from M7. The M5 pitch of 2.7 um puts at least two straps across each 7 um pin
# channel between the banks, where the drop was worst at twice that pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the banks
# The SRAM supply pins are M4 stripes across the whole macro, which the core grid's M5 straps cross.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -orient {R0 MY}
add_pdn_connect -grid banks -layers {M4 M5}
