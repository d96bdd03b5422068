# Repeaters that lay out the long buses

source [file join [file dirname [info script]] top_layout.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster "BUFx4f_ASAP7_75t_$::env(PRIMARY_VT_TAG)"]
set buffer_y [expr {round(($::top_row1_y - 2.0) * $dbu)}]

# Find the nets that reach handlers of more than one column
# Each distribution register in the south strip drives one pin on each of
# H1 to H6, and the resets, scan enable and test mode reach them all too.
# Left to itself, repair chains the second row's three pins along the
# channel between the rows, and 800 such chains fill that channel. One
# buffer per column, in the south strip below the column's first handler,
# makes every column's pair of pins a branch of its own, which climbs over
# the first row on M7. The buffers are kept from repair, which would
# otherwise merge them again. The registers drive the pins through their
# output inverters, so a net is found by its loads. Clock nets are left to
# the clock tree.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set columns [dict create]
  set clock 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "clk"} {
      set clock 1
    }
    if {[regexp {^u_handler([1-6])$} [$inst getName] -> index]} {
      dict lappend columns [expr {$index > 3 ? $index - 3 : $index}] $iterm
    }
  }
  if {!$clock && [dict size $columns] >= 2} {
    lappend nets [list $net $columns]
  }
}

# Give each column its own buffer below the column
set count 0
foreach entry $nets {
  lassign $entry net columns
  dict for {column iterms} $columns {
    set name "dist_column${column}_$count"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set pin_x {}
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
      lassign [$iterm getAvgXY] found x y
      lappend pin_x $x
    }
    $buffer setLocation [tcl::mathfunc::min {*}$pin_x] $buffer_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
  }
}
puts "Column buffers: $count buffers on [llength $nets] broadcast nets"

# Repeaters for the buses from the hub to the south strip
# The dispatch bus from the hub to the south distribution registers took
# the channel beside H0 and filled it. A pair of repeaters on each such
# net, one at the hub's south edge and one in the south strip straight
# below, makes it cross H0 on M7. The pairs are spread over H0's width.
lassign $::top_hub hub_x0 hub_y0 hub_x1 hub_y1
set hub_x1_dbu [expr {round($hub_x1 * $dbu)}]
set hub_y0_dbu [expr {round($hub_y0 * $dbu)}]
set hub_y1_dbu [expr {round($hub_y1 * $dbu)}]
set south_y1_dbu [expr {round($::top_row1_y * $dbu)}]
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set south_loads {}
  set kept 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      set kept 1
    }
    lassign [$inst getLocation] x y
    if {[$iterm isOutputSignal]} {
      if {$x < $hub_x1_dbu && $y >= $hub_y0_dbu && $y < $hub_y1_dbu} {
        set driver $iterm
      }
    } elseif {$y < $south_y1_dbu && $x >= $hub_x1_dbu} {
      lappend south_loads $iterm
    }
  }
  if {$driver ne "NULL" && !$kept && [llength $south_loads] > 0} {
    lappend crossing [list $net $south_loads]
  }
}

set lane_count [llength $crossing]
set lane 0
foreach entry $crossing {
  lassign $entry net loads
  set x [expr {round((2.0 + ($hub_x1 - 4.0) * ($lane + 0.5) / max($lane_count, 1)) * $dbu)}]
  set upper [odb::dbInst_create $block $buffer_master "hub_crossing_upper_$lane"]
  set lower [odb::dbInst_create $block $buffer_master "hub_crossing_lower_$lane"]
  set middle [odb::dbNet_create $block "hub_crossing_${lane}_mid"]
  set below [odb::dbNet_create $block "hub_crossing_${lane}_out"]
  [$upper findITerm A] connect $net
  [$upper findITerm Y] connect $middle
  [$lower findITerm A] connect $middle
  [$lower findITerm Y] connect $below
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $below
  }
  $upper setLocation $x [expr {$hub_y0_dbu + round(2.0 * $dbu)}]
  $lower setLocation $x [expr {$south_y1_dbu - round(3.0 * $dbu)}]
  foreach inst [list $upper $lower] {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  incr lane
}
puts "Hub crossings: $lane nets get a pair of repeaters across H0"
