# Top scan chains

# Chains 16 to 18 take the clk flops and chain 19 the hclk flops. The
# handlers' chains 0 to 15 are wired to their ports in the RTL already. Every
# chain starts and ends below H0, where its ports are: the clk flops are cut
# into three slabs by x, and each chain walks north through every other
# band of its slab and comes back south through the bands between. Before
# the clock tree the walk goes flop by flop. Once the tree is built it goes
# leaf by leaf, and within a leaf from one flop to its nearest neighbour,
# so that few shift paths cross between leaves, where they would need hold
# buffers. SDFH has only QN, so every flop inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set by_leaf [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set band [expr {int(12.0 * $dbu)}]
set first_core_chain 16
set core_chains 3
set fabric_chain 19

# Find the clock port behind a clock pin, through gates and buffers
proc top_clock_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock
set core_flops {}
set fabric_flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $roots $key]} {
    dict set roots $key [top_clock_root $net]
  }
  lassign [$inst getLocation] x y
  switch [dict get $roots $key] {
    clk { lappend core_flops [list $inst $x $y] }
    hclk { lappend fabric_flops [list $inst $x $y] }
    default { utl::error FLW 940 "scan flop [$inst getName] has no clock port behind its clock pin" }
  }
}

# Walk a group north through the even bands and back through the odd ones
proc top_out_and_back {items band} {
  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {[lindex $item 2] / $band}] $item
  }
  set outward {}
  set homeward {}
  set turn 0
  foreach row [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 1 [dict get $bands $row]]
    if {$turn % 4 >= 2} {
      set members [lreverse $members]
    }
    if {$turn % 2 == 0} {
      lappend outward {*}$members
    } else {
      lappend homeward {*}$members
    }
    incr turn
  }
  return [concat $outward [lreverse $homeward]]
}

# Walk a leaf from the flop nearest the given point to each nearest neighbour
proc top_nearest_walk {items x y} {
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
    lappend order [list $inst $x $y]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc top_chain_order {items band by_leaf} {
  if {!$by_leaf} {
    return [lmap item [top_out_and_back $items $band] {lindex $item 0}]
  }
  set leaves [dict create]
  foreach item $items {
    dict lappend leaves [[[[lindex $item 0] findITerm CLK] getNet] getName] $item
  }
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
  set x [lindex $centres 0 1]
  set y 0
  foreach centre [top_out_and_back $centres $band] {
    foreach item [top_nearest_walk [dict get $leaves [lindex $centre 0]] $x $y] {
      lappend order [lindex $item 0]
      lassign $item inst x y
    }
  }
  return $order
}

# Cut the clk flops into slabs by x and order every chain
set core_flops [lsort -integer -index 1 $core_flops]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  dict set chains [expr {$first_core_chain + $chain}] [top_chain_order $members $band $by_leaf]
}
dict set chains $fabric_chain [top_chain_order $fabric_flops $band $by_leaf]

proc top_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Find the port buffer on a port's net by the pin it meets there
proc top_port_buffer {net pin} {
  foreach iterm [$net getITerms] {
    if {[string match port_buffer_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Stitch each chain from its scan_in port to its scan_out port
set old_nets {}
set report [open $::env(RESULTS_DIR)/scan_chains_top.txt w]
dict for {chain order} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 941 "scan ports of chain $chain not found"
  }
  if {[llength $order] == 0} {
    utl::error FLW 942 "chain $chain has no scan flops"
  }

  # Link the scan input to the first flop and each flop to the next
  # A port buffer stays in front of the chain.
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $previous
  }
  set in_buffer [top_port_buffer $previous A]
  if {$in_buffer ne "NULL"} {
    set previous [top_net_of $block [$in_buffer findITerm Y] "[$in_buffer getName]_net"]
  }
  set hops 0
  set last_leaf ""
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
    $si connect $previous
    set previous [top_net_of $block [$inst findITerm QN] "[$inst getName]_qn"]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr hops
    }
    set last_leaf $leaf
  }

  # Let the last flop drive the scan output in place of the RTL's tie cell
  # or the last flop of an earlier stitch
  set old_net [$out_port getNet]
  set out_buffer "NULL"
  if {$old_net ne "NULL"} {
    set out_buffer [top_port_buffer $old_net Y]
  }
  if {$out_buffer ne "NULL"} {
    set input [$out_buffer findITerm A]
    $out_buffer setDoNotTouch 0
    if {[$input getNet] ne "NULL"} {
      lappend old_nets [[$input getNet] getName]
      $input disconnect
    }
    $input connect $previous
    $out_buffer setDoNotTouch 1
  } else {
    if {$old_net ne "NULL"} {
      $out_port disconnect
      lappend old_nets [$old_net getName]
    }
    $out_port connect $previous
  }

  set last [lindex $order end]
  if {[string match *stage1* [$last getName]]} {
    utl::error FLW 943 "chain $chain ends on a synchronizer's first stage ([$last getName])"
  }
  puts $report "chain $chain [llength $order] [[lindex $order 0] getName] ... [$last getName]"
  puts "Scan stitch: chain $chain has [llength $order] flops, $hops hops between clock leaves, last [$last getName]"
}
close $report

# Remove the tie cells, buffers and nets that the old order left without loads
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
  if {$driver ne "NULL" && ![regexp {^(BUF|HB[1-4]|INV|TIE)} [[$driver getMaster] getName]]} {
    continue
  }
  if {$driver ne "NULL"} {
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend pending [[$input getNet] getName]
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "Scan stitch: [dict size $chains] top chains, $removed cells of the old order removed"
