# Port budgets from the flat mean arrival

source [file join [file dirname [info script]] clock_latency.tcl]

namespace eval flat_reference {
  variable clock ""
  variable hold_scene ""
  variable setup_scene ""
  variable flat_mean {}
  variable noted {}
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

# Offset of a reference for one side of a budget
# The register that flat timing counts from has the flat mean as its
# latency, and is clocked through the reference pin given here, a block's
# clock pin or a register of this level. The check reads the reference's
# early arrival for an input's hold and an output's setup and the late one
# for the others, so the part beyond the pin carries the same derate.
proc flat_reference::offset {reference command side} {
  variable clock
  variable flat_mean
  variable hold_scene
  variable setup_scene
  set scene [expr {$side eq "-min" ? $hold_scene : $setup_scene}]
  lassign [clock_arrivals $reference $scene $clock] early late
  set latency [expr {($early + $late) / 2.0}]
  set arrival [expr {($command eq "set_input_delay") == ($side eq "-min") ? $early : $late}]
  set shift [expr {$arrival / $latency * ([dict get $flat_mean $scene] - $latency)}]
  expr {$command eq "set_input_delay" ? $shift : -$shift}
}

# Pass a port delay through and note it if it counts from a reference pin
proc flat_reference::delay {command words} {
  variable clock
  variable noted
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
        set reference_at [incr at]
        set reference [lindex $words $at]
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
    lappend noted [list $command $side $words $value_at $reference_at]
  }
  ::flat_reference::$command {*}$words
}

# Note the clock's referenced port delays until end is called
# figures is a list of block clock pins and, for each, a file name pattern
# with %s for the scene, of the block view's clock figures.
proc flat_reference::begin {clock_name hold setup block_figures} {
  variable clock $clock_name
  variable hold_scene $hold
  variable setup_scene $setup
  variable figures {}
  variable flat_mean {}
  variable noted {}
  foreach {pin_name pattern} $block_figures {
    lappend figures $pin_name [dict create pattern $pattern]
  }
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::flat_reference::$command
    proc ::$command args [format {::flat_reference::delay %s $args} $command]
  }
}

# Add the flat reference's budgets beside the noted ones
# Each noted budget gets one more for its own reference pin, offset to the
# flat mean, and each setup budget one for every block's clock pin too, and
# the hardest holds. Flat timing takes the register nearest the flat mean,
# which is mostly inside a block, and credits the paths from and to the
# ports with the clock reconvergence of that register's branch. With a
# register of the top as the only reference the flow credited them up to
# 17 ps more, and ck_credit came out 2.4 ps short of setup flat at SS
# (run 64). The hold budgets keep the top's register, because the part of
# the flat reference inside a block is a fixed offset and the flow times
# both corners with one set of budgets: taken at FF, it read the inputs'
# hold at SS some 80 ps worse than flat timing.
proc flat_reference::end {} {
  variable noted
  variable figures
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::flat_reference::$command ::$command
  }
  if {![llength $noted]} {
    return
  }
  measure
  set block_pins {}
  foreach {pin_name block} $figures {
    lappend block_pins $pin_name
  }
  set offsets {}
  foreach entry $noted {
    lassign $entry command side words value_at reference_at
    set references [list own]
    if {$side eq "-max"} {
      lappend references {*}$block_pins
    }
    foreach reference $references {
      set pin [expr {$reference eq "own" ? [lindex $words $reference_at] : [get_pins $reference]}]
      set offset [offset $pin $command $side]
      set added [lreplace $words $reference_at $reference_at $pin]
      lset added $value_at [expr {[lindex $words $value_at] + $offset}]
      $command -add_delay {*}$added
      dict lappend offsets "$command $side" $offset
    }
  }
  dict for {delay values} $offsets {
    puts [format "Flat reference: %s offsets %+.2f to %+.2f ps" $delay \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
