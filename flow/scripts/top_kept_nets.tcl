# Bound the kept nets' lengths before each routing step
#
# The buffers that lay out the long buses stand so that each of their wires
# can run straight: a climb over H0 on its own M7 track, a column branch up
# over the first row of handlers, a lead over H7 in line with its pin. The
# wires are kept from repair, so a detour cannot be buffered. At sign-off of
# run 42 the router had led five such wires round to another track, up to
# 150 um longer than the straight way (hub_crossing_down_663_mid: 271 um for
# 120 um between its buffers), and their far ends were 0.03 to 0.15 ns over
# the slew limit. Each kept net is now bounded to its pins' half-perimeter,
# a tenth more and 10 um, so that the routers take these wires first.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::kept_net_lengths [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match hub_crossing_*_mid $name] && ![string match u_handler0_lead_*_climb $name] \
      && ![string match u_handler7_lead_*_pin $name] && ![string match dist_column*_out $name]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set half_perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  dict set ::kept_net_lengths $name [format %.1f [expr {1.1 * $half_perimeter + 10.0}]]
}
source $::env(NET_LENGTH_TCL)

# Keep the crossings' outer wires off M2
# The wires from the crossing buffers below H0 to their loads run east
# through the AHB-Lite slave, whose cells need M2 for their own wiring. In
# run 58 the last track of overflow after the tree was on M2 there, where
# two of these wires and an H0 lead met the slave's nets.
set crossing_outs [get_nets -quiet hub_crossing_*_out]
set_net_routing -layers M3-M7 $crossing_outs
puts "Kept nets: [llength $crossing_outs] crossing wires routed on M3 to M7"
