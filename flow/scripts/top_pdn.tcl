# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the strips
# M1 to M6 follow the handler's own grid, so the strips and the handlers
# share one strap pitch. M7 runs over everything, and the M8 and M9 mesh on
# top carries the supply; its M9 straps are the level's supply pins.
# Over a handler M7 is the only signal layer, so its straps follow the
# mesh's pitch of 21.6 um, right under the M9 straps, rather than 10.8 um.
# That gives each 10 um of M7 about nine more signal tracks.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias above M6
# pdngen's default V6 arrays break the deck's cut spacing, and its V8
# arrays the wire rules, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Handlers
# Their grids end on M6 straps, which the top's M7 straps cross. The strips'
# straps stop 1 um short of a handler, so that the wires from the handler's
# pins can go straight down their own M3 and M5 tracks. Straps that reached
# the edge sent the pins above them sideways on M6, right at the handler's
# obstruction, which left shorts and spacing markers along the first row.
define_pdn_grid -name handler -voltage_domains CORE -macro -cells dtu_handler \
  -orient {R0 MX MY R180} -halo {1 1 1 1}
add_pdn_connect -grid handler -layers {M6 M7} -cut_pitch 0.078
