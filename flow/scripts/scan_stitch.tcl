# Scan chain stitching

# Chains are cut from a snake through the rough placement: flops are split
# into a west and an east half of equal count, and each half is walked in
# horizontal bands from south to north, alternating direction. SDFH has only
# QN, so every flop inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {int(6.0 * $dbu)}]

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

# Split by x into chains of equal length
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $inst $row $key]
  }
  # lsort is stable, so the second sort keeps the order within a band
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 0]
  }
  lappend chains $order
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan_in port to its scan_out port
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 921 "scan ports of chain $chain not found"
  }

  # Link scan_in to the first flop and each flop to the next
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]_qn"]
  }

  # Drop the constant that drove scan_out in RTL, then let the last flop drive it
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        break
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous

  set last [lindex $order end]
  if {[string match *stage1* [$last getName]]} {
    utl::error FLW 922 "chain $chain ends on a synchronizer's first stage ([$last getName])"
  }
  puts $report "chain $chain [llength $order] scan_in\[$chain\] [$in_port getName] -> [[lindex $order 0] getName] ... [$last getName] -> [$out_port getName]"
  puts "Scan stitch: chain $chain has [llength $order] flops, last [$last getName]"
}
close $report
