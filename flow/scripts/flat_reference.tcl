# Port budgets from the flat mean arrival

source [file join [file dirname [info script]] clock_latency.tcl]

namespace eval flat_reference {
  variable clock ""
  variable hold_scene ""
  variable setup_scene ""
  variable flat_mean {}
  variable shifts {}
  variable applied {}
}

# Mean latency of a block's registers at a given transition on its clock pin
# The view gives a table of transition against latency, which is read
# linearly between its points and beyond its last two.
proc flat_reference::inside_latency {table transition} {
  set points [llength $table]
  for {set at 2} {$at < $points - 2 && $transition > [lindex $table $at]} {incr at 2} {}
  lassign [lrange $table [expr {$at - 2}] [expr {$at + 1}]] low low_latency high high_latency
  expr {$low_latency + ($transition - $low) * ($high_latency - $low_latency) / ($high - $low)}
}

# Rising transition at a pin in one scene, midway between least and greatest
proc flat_reference::rise_transition {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 6 $pin}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least greatest]} {
    error "no rising transition at [get_full_name $pin] in scene $scene"
  }
  expr {($least + $greatest) / 2.0}
}

# Work out the flat mean arrival in every scene
# The mean counts the level's own registers, and each block's registers at
# the block's clock pin arrival plus its view's mean latency at the
# transition there.
proc flat_reference::measure {} {
  variable clock
  variable figures
  variable flat_mean
  set own [own_register_clocks $clock]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set registers [llength $own]
    set sum [expr {[mean_clock_latency $own $scene $clock] * $registers}]
    set own_mean [expr {$sum / $registers}]
    set block_sum 0.0
    set block_registers 0
    foreach {pin_name block} $figures {
      set file [format [dict get $block pattern] $scene]
      set stream [open $file]
      set found [lsearch -inline -index 0 [split [string trim [read $stream]] "\n"] $clock]
      close $stream
      if {$found eq ""} {
        error "$file gives no figures for $clock"
      }
      lassign $found -> count table
      set pin [get_pins $pin_name]
      set arrival [clock_latency $pin $scene $clock]
      set inside [inside_latency $table [rise_transition $pin $scene]]
      set block_sum [expr {$block_sum + $count * ($arrival + $inside)}]
      incr block_registers $count
    }
    dict set flat_mean $scene [expr {($sum + $block_sum) / ($registers + $block_registers)}]
    puts [format "Flat reference: %s in %s, %d own registers at %.2f ps, %d in blocks at %.2f ps, flat mean %.2f ps" \
      $clock $scene $registers $own_mean $block_registers [expr {$block_sum / max($block_registers, 1)}] \
      [dict get $flat_mean $scene]]
  }
}

# Shift of the flat mean from a reference pin's latency, by scene
proc flat_reference::shift {reference} {
  variable clock
  variable flat_mean
  variable shifts
  set name [get_full_name $reference]
  if {![dict exists $shifts $name]} {
    if {![dict size $flat_mean]} {
      measure
    }
    foreach scene [dict keys $flat_mean] {
      dict set shifts $name $scene [expr {[dict get $flat_mean $scene] - [clock_latency $reference $scene $clock]}]
    }
  }
  dict get $shifts $name
}

# Port delay with the offset of the harder reference
# An input's hold and an output's setup get harder with an earlier
# reference, an input's setup and an output's hold with a later one. Hold
# counts the shift at the hold scene, setup at the setup scene.
proc flat_reference::delay {command words} {
  variable clock
  variable hold_scene
  variable setup_scene
  variable applied
  set delay_clock ""
  set reference ""
  set side ""
  set value_at -1
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      -clock {
        set delay_clock [lindex $words [incr at]]
      }
      -reference_pin {
        set reference [lindex $words [incr at]]
      }
      -min - -max {
        set side $word
      }
      default {
        if {$value_at < 0 && ![string match -* $word]} {
          set value_at $at
        }
      }
    }
  }
  if {$delay_clock eq $clock && $reference ne ""} {
    if {$side eq ""} {
      error "flat reference: give $command -min and -max apart for $clock"
    }
    set shift [shift $reference]
    set hold [dict get $shift $hold_scene]
    set setup [dict get $shift $setup_scene]
    switch -- $command$side {
      set_input_delay-min { set offset [expr {min(0.0, $hold)}] }
      set_input_delay-max { set offset [expr {max(0.0, $setup)}] }
      set_output_delay-min { set offset [expr {-max(0.0, $hold)}] }
      set_output_delay-max { set offset [expr {-min(0.0, $setup)}] }
    }
    lset words $value_at [expr {[lindex $words $value_at] + $offset}]
    dict set applied "$command $side" $offset
  }
  ::flat_reference::$command {*}$words
}

# Offset the clock's referenced port delays until end is called
# figures is a list of block clock pins and, for each, a file name pattern
# with %s for the scene, of the block view's clock figures.
proc flat_reference::begin {clock_name hold setup block_figures} {
  variable clock $clock_name
  variable hold_scene $hold
  variable setup_scene $setup
  variable figures {}
  variable flat_mean {}
  variable shifts {}
  variable applied {}
  foreach {pin_name pattern} $block_figures {
    lappend figures $pin_name [dict create pattern $pattern]
  }
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::flat_reference::$command
    proc ::$command args [format {::flat_reference::delay %s $args} $command]
  }
}

proc flat_reference::end {} {
  variable applied
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::flat_reference::$command ::$command
  }
  dict for {delay offset} $applied {
    puts [format "Flat reference: %s offset %+.2f ps" $delay $offset]
  }
}
