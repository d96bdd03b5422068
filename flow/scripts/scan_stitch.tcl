# Scan chain stitching

# After the first global placement, chains are cut from a snake through the
# rough placement: each half of the die by x is walked in horizontal bands
# from south to north, alternating direction. Once the clock tree is built,
# the chains are stitched again leaf by leaf, so that a flop shifts into a
# flop of the same leaf wherever it can. Hops between leaves carry the
# tree's skew, and with the placement order most hops did, which left
# thousands of shift paths short of the hold margin. SDFH has only QN, so
# every flop inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set by_leaf [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Collect scan flops with their positions
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 920 "only [llength $flops] scan flops for $chain_count chains"
}
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]

proc snake_order {items band} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set row [expr {$y / $band}]
    lappend keyed [list $object $row [expr {$row % 2 == 0 ? $x : -$x}]]
  }
  # lsort is stable, so the second sort keeps the order within a band
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 0]
  }
  return $order
}

proc nearest_order {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] inst x y
    lappend order $inst
    set items [lreplace $items $best $best]
  }
  return $order
}

if {$by_leaf} {
  # Group the flops by the clock net that reaches them
  set leaves [dict create]
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $flop
  }

  # Walk the leaves in a snake through their centres, and within each leaf
  # go from the flop nearest the last one to its nearest neighbour
  set centres {}
  dict for {name members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    lappend centres [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set order {}
  set x 0
  set y 0
  foreach name [snake_order $centres [expr {int(15.0 * $dbu)}]] {
    set leaf_order [nearest_order [dict get $leaves $name] $x $y]
    lassign [[lindex $leaf_order end] getLocation] x y
    lappend order {*}$leaf_order
  }
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [lrange $order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }
  puts "Scan stitch: [llength $flops] flops on [dict size $leaves] clock leaves"
} else {
  # Split by x into chains of equal length, each a snake in bands
  set flops [lsort -integer -index 1 $flops]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [snake_order $members [expr {int(6.0 * $dbu)}]]
  }
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Port buffers may be plain buffers or delay cells (HB)
proc is_buffer {inst} {
  return [regexp {^(BUF|HB[1-4])x} [[$inst getMaster] getName]]
}

# Follow a scan input port through its port buffers to the net that feeds
# the first flop
proc chain_head {block port chain} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
}

# Find the pin that the last flop must drive: the input of the scan output
# port's buffer where layout put one, else the port itself
proc chain_tail {port} {
  set tail $port
  set net [$port getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal] || ![is_buffer [$driver getInst]]} {
      break
    }
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  return $tail
}

# Stitch each chain from its scan_in port to its scan_out port
set old_nets {}
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 921 "scan ports of chain $chain not found"
  }

  # Link the scan input to the first flop and each flop to the next
  set previous [chain_head $block $in_port $chain]
  set hops_across 0
  set last_leaf ""
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [[$si getNet] getName]
    }
    $si disconnect
    $si connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]_qn"]
    set leaf [[$inst findITerm CLK] getNet]
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr hops_across
    }
    set last_leaf $leaf
  }

  # Let the last flop drive the scan output. Before the first stitch a tie
  # cell from the RTL drives the port, and it goes.
  set tail [chain_tail $out_port]
  set old_net [$tail getNet]
  $tail disconnect
  if {$old_net ne "NULL"} {
    lappend old_nets [$old_net getName]
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1
          && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        break
      }
    }
  }
  $tail connect $previous

  set last [lindex $order end]
  if {[string match *stage1* [$last getName]]} {
    utl::error FLW 922 "chain $chain ends on a synchronizer's first stage ([$last getName])"
  }
  puts $report "chain $chain [llength $order] scan_in\[$chain\] [$in_port getName] -> [[lindex $order 0] getName] ... [$last getName] -> [$out_port getName]"
  puts "Scan stitch: chain $chain has [llength $order] flops, $hops_across hops between clock leaves, last [$last getName]"
}
close $report

# Remove the nets, buffers and inverters that the old order left without loads
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  if {![regexp {^(BUF|HB[1-4]|INV)x} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}
if {$removed > 0} {
  puts "Scan stitch: $removed buffers and inverters of the old chains removed"
}
