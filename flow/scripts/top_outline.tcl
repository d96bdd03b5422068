# Top die from the handler size

source [file join [file dirname [info script]] top_layout.tcl]

# Give the floorplan the bounding box
# The core stops one row short of the south and north edges, so that the
# rails and the grid's straps and vias stay inside the die.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::top_die_width $::top_die_height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $::top_row_height $::top_die_width \
  [expr {$::top_die_height - $::top_row_height}]]
puts [format "Top outline: handler %.3f x %.3f um, bounding box %.3f x %.3f um" \
  $::top_handler_width $::top_handler_height $::top_die_width $::top_die_height]
puts [format "Top outline: notch from (%.3f, %.3f), %.1f%% of the bounding box" $::top_notch_x $::top_notch_y \
  [expr {100.0 * ($::top_die_width - $::top_notch_x) * ($::top_die_height - $::top_notch_y) \
    / ($::top_die_width * $::top_die_height)}]]
