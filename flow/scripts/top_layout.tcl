# Top outline and strips

# Every hook of the top derives its positions from the handler's abstract,
# so a new handler size moves the whole outline. Positions are in microns,
# x on the placement site and y on the row pitch, so that handler edges,
# strips and rows line up.
set ::top_site_width 0.054
# A handler's pins lie on its own M3 and M5 tracks, so each column starts
# on a multiple of both pitches (0.036 and 0.048 um) and of the site. Off
# that grid the router found no access point on half of the pins.
set ::top_column_step 0.432
set ::top_row_height 0.27
set ::top_channel 10.0
set ::top_south_strip 45.0
set ::top_north_strip 30.0
set ::top_top_strip 30.0
set ::top_host_strip 10.0

# Host pins along the notch, from a gap beside the inside corner
set ::top_host_pin_gap 6.0
set ::top_host_west_length 40.0
set ::top_host_south_length 50.0

proc top_snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Read the handler size
set handler_master [[ord::get_db] findMaster dtu_handler]
if {$handler_master eq "NULL"} {
  utl::error FLW 930 "no dtu_handler master among the LEFs"
}
set layout_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set ::top_handler_width [expr {double([$handler_master getWidth]) / $layout_dbu}]
set ::top_handler_height [expr {double([$handler_master getHeight]) / $layout_dbu}]

# Columns west to east
set ::top_column_x [list 0.0]
for {set column 1} {$column < 4} {incr column} {
  set previous [lindex $::top_column_x end]
  lappend ::top_column_x [top_snap [expr {$previous + $::top_handler_width + $::top_channel}] $::top_column_step]
}
set ::top_die_width [top_snap [expr {[lindex $::top_column_x 3] + $::top_handler_width}] $::top_site_width]

# Rows south to north: strip, first row, channel, second row, north strip
set ::top_row1_y [top_snap $::top_south_strip $::top_row_height]
set ::top_row2_y [top_snap [expr {$::top_row1_y + $::top_handler_height + $::top_channel}] $::top_row_height]
set ::top_north_y [expr {$::top_row2_y + $::top_handler_height}]
set ::top_h7_y [top_snap [expr {$::top_north_y + $::top_north_strip}] $::top_row_height]
set ::top_die_height [top_snap [expr {$::top_h7_y + $::top_handler_height + $::top_top_strip}] $::top_row_height]

# Notch in the north-east, east of the strip beside H7
set ::top_notch_x [top_snap [expr {$::top_handler_width + $::top_host_strip}] $::top_site_width]
set ::top_notch_y $::top_h7_y

# Handler slots: column, lower left y and orientation
# H0 is mirrored like H7, so that both face the hub with their payload pins.
# Over H0 only M7 is free, and it cannot carry both the dispatch bus to the
# south strip and H0's own feed. Mirrored, H0 sends its requests up over
# itself instead, which are 180 bits fewer and leave its payload pins next
# to the hub's distribution registers.
set ::top_handler_slots [dict create \
  0 [list 0 $::top_row1_y MX] 1 [list 1 $::top_row1_y R0] \
  2 [list 2 $::top_row1_y R0] 3 [list 3 $::top_row1_y R0] \
  4 [list 1 $::top_row2_y R0] 5 [list 2 $::top_row2_y R0] \
  6 [list 3 $::top_row2_y R0] 7 [list 0 $::top_h7_y MX]]

# Hub: west column between the first row and H7
set ::top_hub [list 0 [expr {$::top_row1_y + $::top_handler_height}] $::top_handler_width $::top_h7_y]
