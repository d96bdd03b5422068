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

# Feed the address queue from denser straps
# The register file is 8.4 um wide, so the core grid's M5 straps cross each
# of its M4 rails once or twice, and its current crowded into about a micron
# of thin rail (1.35% of drop at sign-off). Straps every 1.08 um over it put
# a via within half a micron of every point of each rail.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY MX R180} -halo {2 2 2 2}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

# Connect the other SRAMs where the core straps cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 MY MX R180} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
