# Handler power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The grid ends on M6 straps, which are the block's supply pins. The top
# reaches them from M7.
define_pdn_grid -name handler -voltage_domains CORE -pins M6
add_pdn_stripe -grid handler -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid handler -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid handler -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid handler -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid handler -layers {M1 M2}
add_pdn_connect -grid handler -layers {M2 M5}
add_pdn_connect -grid handler -layers {M5 M6}

# Macros
# The SRAMs' supply stripes run on M4 in every orientation used here, so the
# M5 straps that cross them take the vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 MY MX R180} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
