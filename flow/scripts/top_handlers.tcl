# Handler placement

source [file join [file dirname [info script]] top_layout.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the handler instances by master
set handlers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dtu_handler"} {
    continue
  }
  if {![regexp {^u_handler(\d)$} [$inst getName] -> index] || [dict exists $handlers $index]} {
    utl::error FLW 932 "unexpected handler instance [$inst getName]"
  }
  dict set handlers $index $inst
}
if {[dict size $handlers] != 8} {
  utl::error FLW 933 "found [dict size $handlers] handler instances, expected 8"
}

# Place each in its slot
# H0 to H3 form the first row and H4 to H6 the second above H1 to H3. H1 to
# H6 have their requests north. H0 below the hub and H7 above it are
# mirrored, so that H0's payload pins and H7's requests face the hub.
dict for {index slot} $::top_handler_slots {
  lassign $slot column y orient
  set inst [dict get $handlers $index]
  set x [lindex $::top_column_x $column]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set box [$inst getBBox]
  puts [format "Handler %-11s %-2s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
