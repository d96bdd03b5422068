# After global placement

# Count how many guided cells landed in their region
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  set boxes [$region getBoundaries]
  set inside 0
  set members [$group getInsts]
  foreach inst $members {
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        incr inside
        break
      }
    }
  }
  puts "Top guide: [$group getName] has $inside of [llength $members] cells inside"
}

# Drop the guides before repair and legalization
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Top guide: regions removed"

source [file join [file dirname [info script]] top_fanout.tcl]

# Insert the spare cells
source [file join [file dirname [info script]] spare_cells.tcl]

# Stitch the top's chains by location and buffer scan_en
source [file join [file dirname [info script]] top_scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Give every port that switches a buffer of its own
source [file join [file dirname [info script]] top_port_buffers.tcl]
