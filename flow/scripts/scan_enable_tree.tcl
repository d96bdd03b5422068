# Scan enable buffer tree

# scan_en reaches every scan flop. Sinks are grouped by location into
# clusters of at most 24, each driven by a buffer at its centre, and the
# buffers are grouped again the same way until the port drives few enough.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster "BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)"]
set max_fanout 24

# Take down the buffers and inverter pairs that placement put on scan_en,
# keeping each load with the polarity of its path
set port [$block findBTerm scan_en]
set root [$port getNet]
set pending [list [list $root 0]]
set loads {}
set inverted_loads {}
set removed_nets {}
set removed 0
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$output ne "NULL"} {
        lappend pending [list $output [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
        lappend removed_nets $output
      }
    } elseif {$parity} {
      lappend inverted_loads $iterm
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root
}
if {[llength $inverted_loads] > 0} {
  set inverter [odb::dbInst_create $block [$db findMaster "INVx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)"] scan_en_inverted]
  set inverted_net [odb::dbNet_create $block scan_en_inverted_out]
  [$inverter findITerm A] connect $root
  [$inverter findITerm Y] connect $inverted_net
  foreach iterm $inverted_loads {
    $iterm disconnect
    $iterm connect $inverted_net
  }
}
foreach net $removed_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Scan enable tree: $removed cells from placement removed, [llength $loads] loads, [llength $inverted_loads] inverted"

proc cluster_sinks {sinks tile max_fanout} {
  set tiles [dict create]
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" [list $sink $x $y]
  }
  set clusters {}
  dict for {key members} $tiles {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $max_fanout} {
      lappend clusters [lrange $members $first [expr {$first + $max_fanout - 1}]]
    }
  }
  return $clusters
}

# Cluster the loads level by level
set sinks $loads
set level 0
set tile [expr {int(12.0 * $dbu)}]
set inserted 0
while {[llength $sinks] > $max_fanout} {
  set next {}
  foreach cluster [cluster_sinks $sinks $tile $max_fanout] {
    set sum_x 0
    set sum_y 0
    foreach member $cluster {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $cluster]
    set name "scan_en_buf_${level}_$inserted"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    foreach member $cluster {
      set sink [lindex $member 0]
      $sink disconnect
      $sink connect $net
    }
    [$buffer findITerm A] connect $root
    lappend next [$buffer findITerm A]
    incr inserted
  }
  puts "Scan enable tree: level $level drives [llength $sinks] pins with [llength $next] buffers"
  set sinks $next
  set tile [expr {$tile * 3}]
  incr level
}
puts "Scan enable tree: $inserted buffers in $level levels, [llength $sinks] loads on [$root getName]"

# Connect the new buffers to the grid
# The power grid was built before these cells existed.
global_connect
