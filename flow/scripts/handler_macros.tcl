# Handler macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set gap $::env(MACRO_EDGE_GAP)

# Sort the macros by master
set payload {}
set checkpoint {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch -glob [$master getName] {
    fakeram7_64x256 { lappend payload $inst }
    fakeram_256x128 { lappend checkpoint $inst }
    fakeregfile_64x64 { lappend queue $inst }
    default { utl::error FLW 910 "unexpected macro [$inst getName] ([$master getName])" }
  }
}
if {[llength $payload] != 2 || [llength $checkpoint] != 1 || [llength $queue] != 1} {
  utl::error FLW 911 "expected two payload SRAMs, one checkpoint SRAM and one address queue"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Trace a write data pin back to the payload port bit that feeds it
proc payload_bit {inst} {
  set net [[$inst findITerm {wd_in[0]}] getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[regexp {^pkt_data\[(\d+)\]$} [$port getName] -> bit]} {
        return $bit
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          set pin [[$input getMTerm] getName]
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && $pin ni {CLK SE SI}} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return -1
}

# Put the payload half that holds the high bytes on the east side
set payload [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $payload]
if {[payload_bit [lindex $payload 0]] >= 256} {
  set payload [lreverse $payload]
}
lassign $payload payload_west payload_east
set checkpoint [lindex $checkpoint 0]
set queue [lindex $queue 0]

# Checkpoint table in the north-west corner, pins east toward the walk engine
lassign [macro_size $checkpoint] checkpoint_w checkpoint_h
place_macro -macro_name [$checkpoint getName] -location [list $core_x0 [expr {$core_y1 - $checkpoint_h}]] -orientation MY

# Payload halves on the south edge, pins facing each other across the
# rotator. The west half stands clear of the checkpoint table's column so that
# the rows below that table keep their taps.
lassign [macro_size $payload_west] payload_w payload_h
set payload_west_x [expr {$core_x0 + $checkpoint_w + $gap}]
place_macro -macro_name [$payload_west getName] -location [list $payload_west_x $core_y0] -orientation MY
place_macro -macro_name [$payload_east getName] -location [list [expr {$core_x1 - $payload_w}] $core_y0] -orientation R0

# Address queue above the west payload half, its pins in line with that
# half's pins and facing the payload read logic
lassign [macro_size $queue] queue_w queue_h
set queue_x [expr {$payload_west_x + $payload_w - $queue_w}]
set queue_y [expr {$core_y0 + $payload_h + $gap}]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation MY

foreach inst [list $payload_west $payload_east $checkpoint $queue] {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-4s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
