# Timing ECO on the routed top, ahead of the fillers
#
# Timing is repaired after the tree on estimated wires. Routing then takes
# detours round the congested hub and strips, and the distribution's long
# wires to the far handlers came out up to 140 ps slower than estimated
# (run 41: -106.3 ps at u_handler6/pkt_data[32] after routing, +34.9 ps on
# estimates after the tree). This stage repairs setup, hold, slew and
# capacitance on the routed database against the forecast's parasitics: the
# design is written out and extracted by the open extractor in sign-off's
# setting, as make top-routed-timing does, and read back. The router's own
# extraction had read run 60's column branches to u_handler6 up to 47.7 ps
# better in setup than sign-off. Each round repairs, routes its changes,
# and extracts again, and a round that did not gain is taken back. The
# route stage's database stays as it was, so the stage restarts from it.

set eco_start [clock seconds]

# Time with the built tree
# The stage's constraints, written after the tree, serve until the first
# extraction, when the flow's constraints are read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

puts "ECO: before repair, on the router's estimate"
report_worst_slack -max
report_worst_slack -min

# Let the repair size the kept buffers
# The buffers that lay out the long buses (the climbs over H0, the column
# branches and the leads over H7) and their wires are kept from repair, so
# that no buffer lands in a channel. Their wires stay kept, but the buffers
# may now be sized: at sign-off of run 42 the far ends of five such wires,
# which the router had led round to a free M7 track, were 0.03 to 0.15 ns
# over the slew limit.
set kept_buffers [get_cells -quiet {hub_crossing_* u_handler0_lead_* u_handler7_lead_* dist_column*}]
puts "ECO: [llength $kept_buffers] kept buffers may be sized"
unset_dont_touch $kept_buffers

# Free the kept wires whose far end is slow
# Sizing alone does not serve every kept wire: in run 50, two column
# branches on a BUFx16f reached H6's pins at 0.31 ns of slew at sign-off
# (against 0.285 and 0.298 ns), which the flow's extraction read 22% faster
# (0.253 ns). Every kept wire that reaches a load at over ECO_FREE_SLEW ps
# on the flow's extraction is freed, so that the repair may buffer it.
set eco_spef [file join $::env(RESULTS_DIR) eco_kept.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
read_spef $eco_spef
set freed 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isDoNotTouch]} {
    continue
  }
  if {![string match hub_crossing_*_mid $name] && ![string match u_handler0_lead_*_climb $name] \
      && ![string match u_handler7_lead_*_pin $name] && ![string match dist_column*_out $name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > $::env(ECO_FREE_SLEW)} {
      $net setDoNotTouch 0
      incr freed
      break
    }
  }
}
puts "ECO: $freed kept wires freed for repair"

# Lead the slowest column branches into the second row's pins
# A column branch climbs over the first row of handlers to a pin of the
# second, and the repair could not mend every such far end: in run 53 the
# branch to u_handler4/pkt_data[476] stayed 11% over its limit in the flow
# and 24% over at sign-off (0.353 against 0.2845 ns). Each handler pin that
# a branch reaches at over ECO_LEAD_SLEW ps on the flow's extraction gets a
# buffer of its own right below it, in the channel between the rows, and
# the branch and the new wire are routed again.
set lead_master BUFx8_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set leads {}
foreach net [$block getNets] {
  if {![string match dist_column*_out [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[$iterm getInst] isBlock]} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[get_property [get_pins $pin_name] slew_max] > $::env(ECO_LEAD_SLEW)} {
      lassign [$iterm getAvgXY] found x y
      lappend leads [list $net $pin_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
set branch_master BUFx24_ASAP7_75t_$::env(PRIMARY_VT_TAG)
if {[llength $leads] > 0} {
  global_route -start_incremental
  set lead_count 0
  set stronger {}
  foreach lead $leads {
    lassign $lead net pin_name x y
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }

    # Drive the branch with a BUFx24
    # In run 54 the lead of u_handler5/pkt_data[251] found no room right
    # below the pin and stood 38 um away, and its input came out at
    # 0.323 ns at sign-off, just over the limit, behind a BUFx16f.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $stronger [$driver getInst]] < 0} {
      set driver_inst [$driver getInst]
      lappend stronger $driver_inst
      $driver_inst setDoNotTouch 0
      replace_cell [get_cells [$driver_inst getName]] $branch_master
      set input_net [[$driver_inst findITerm A] getNet]
      set input_wire [$input_net getWire]
      if {$input_wire ne "NULL"} {
        odb::dbWire_destroy $input_wire
      }
    }
    set buffer [insert_buffer -buffer_cell $lead_master -load_pins [get_pins $pin_name] \
      -location [list $x [expr {$y - 3.0}]] -buffer_name "column_lead_$lead_count" \
      -net_name "column_lead_$lead_count"]
    puts "ECO: lead $lead_count for $pin_name on [$net getName]"
    incr lead_count
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
puts "ECO: [llength $leads] column branches led into their pins"

source [file join [file dirname [info script]] top_kept_nets.tcl]
source $::env(ROUTED_ROUND_TCL)

# Repair on the router's own extraction first
# On a fresh route (run 70) the rounds on the forecast began 58.9 ps short
# of setup, and their first round lost 113.6 ps more. The router's repair,
# which reads long wires lighter, left the same route two ends short on
# the forecast (run 71), and the rounds below start from there.
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $::env(DTU_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(ROUTED_REPAIR_TCL)

# Extract the routed design as the forecast does
# The file written for one round is read for both corners, since the kit
# has one set of RC rules.
proc eco_extract {} {
  set stem [file join $::env(RESULTS_DIR) eco_forecast]
  set start [clock seconds]
  write_def $stem.def
  exec env "RC_LEFS=$::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)" RC_DEF=$stem.def RC_SPEF=$stem.spef \
    PLATFORM_DIR=$::env(PLATFORM_DIR) RCX_RULES=$::env(RCX_RULES) \
    openroad -exit -no_splash -no_init -threads 1 $::env(DTU_SCRIPTS_DIR)/extract_rc.tcl > $stem.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.spef
  }
  file delete $stem.def
  puts "ECO: extracted in [expr {[clock seconds] - $start}] s"
}

# Time a round on the forecast
proc eco_figures {round} {
  set figures [dict create \
    setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
  dict set figures short [expr {max(0.0, $::env(ECO_SETUP_MARGIN) - [dict get $figures setup]) \
    + max(0.0, $::env(ECO_HOLD_MARGIN) - [dict get $figures hold])}]
  puts [format "ECO: round %d on the forecast, setup %.2f ps, hold %.2f ps, %d pins over limits, %.2f ps short of the margins" \
    $round [dict get $figures setup] [dict get $figures hold] [dict get $figures limits] [dict get $figures short]]
  return $figures
}

eco_extract

# Read the constraints once the wires have parasitics
# The routed database comes without parasitics. Read on bare wires, the
# constraints took their reference registers and the flat mean from the
# cells alone: in run 63 the flat mean read 269.4 ps at FF, against
# 451.6 ps in flat timing, and the inputs' hold budgets kept no offset.
# They stay as read here for every round, so that rounds are compared on
# one set of budgets.
source $::env(DTU_SDC_FILE)
set_propagated_clock [all_clocks]
set figures [eco_figures 0]

# Pull stranded gates onto their failing paths
# A repair round sizes and buffers, but moves no gate that global placement
# left on the far side of a handler. In run 72 the last end short of setup,
# the register crossing's read of u_core_regs.access_rdata[16] (-0.90 ps on
# the forecast, 1.25 ns bound), ran from the hub down the channel beside H0
# into the south strip to an AO21 there, whose other inputs had 218 and
# 673 ps in hand, and back up to its register: 250 um of detour and six
# buffers. The third round's repair found no move that paid (-0.88 ps).
# This round takes each end still short of the setup margin, finds on its
# path every gate whose way in and out makes a detour of over
# ECO_PULL_DETOUR um, and moves the gate to the middle between the stages
# before and after it, with the fanout-1 buffers of the path around it
# taken out, where its other inputs have 0.5 ps of slack for each um of the
# move (a buffered wire's delay over the strips, read from that path: 50 ps
# for 125 um) and ECO_SETUP_MARGIN on top. The repair of setup then
# buffers the new wires, and the round is judged like the others.
proc eco_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc eco_location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc eco_single_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads 0
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      return [expr {$loads == 1 && [llength [[$iterm getNet] getBTerms]] == 0}]
    }
  }
  return 0
}
proc eco_pull_plan {} {
  set block [ord::get_db_block]
  set moves {}
  set buffers {}
  set seen {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 20 -endpoint_path_count 1] {
    # The path's cells in order, with the pin by which the path enters each
    set stages {}
    set last ""
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set slash [string last / $pin_name]
      if {$slash < 0} {
        continue
      }
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      if {$inst_name eq $last} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      lappend stages [list $inst $pin_name]
      set last $inst_name
    }
    # Gates and registers, each with the buffers that lead into it
    set gates {}
    set lead {}
    foreach stage $stages {
      lassign $stage inst pin
      if {[eco_is_buffer $inst] && [llength $gates] > 0} {
        lappend lead $inst
      } else {
        lappend gates [list $inst $pin $lead]
        set lead {}
      }
    }
    for {set k 1} {$k < [llength $gates] - 1} {incr k} {
      lassign [lindex $gates $k] inst pin lead_in
      set lead_out [lindex $gates [expr {$k + 1}] 2]
      if {[lsearch -exact $seen [$inst getName]] >= 0 || [$inst isDoNotTouch] || [$inst getPlacementStatus] ni {PLACED SUGGESTED} || [[$inst getMaster] isBlock]} {
        continue
      }
      set here [eco_location $inst]
      set before [eco_location [lindex $gates [expr {$k - 1}] 0]]
      set after [eco_location [lindex $gates [expr {$k + 1}] 0]]
      set detour [expr {[eco_distance $before $here] + [eco_distance $here $after] - [eco_distance $before $after]}]
      if {$detour <= $::env(ECO_PULL_DETOUR)} {
        continue
      }
      set target [list [expr {([lindex $before 0] + [lindex $after 0]) / 2.0}] [expr {([lindex $before 1] + [lindex $after 1]) / 2.0}]]
      set need [expr {0.5 * [eco_distance $here $target] + $::env(ECO_SETUP_MARGIN)}]
      set other_slack 1e9
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set other "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$other eq $pin} {
          continue
        }
        set other_pin [get_pins -quiet $other]
        if {[llength $other_pin] != 1} {
          set other_slack -1e9
          break
        }
        set other_slack [expr {min($other_slack, [get_property $other_pin slack_max])}]
      }
      set gate_single [eco_single_load $inst]
      puts [format "ECO: pull candidate %s (%s) at %.1f %.1f, detour %.1f um, other inputs %.2f ps in hand, %.2f ps needed" \
        [$inst getName] [[$inst getMaster] getName] {*}$here $detour $other_slack $need]
      if {$other_slack < $need || !$gate_single} {
        continue
      }
      lappend seen [$inst getName]
      lappend moves [list $inst {*}$target]
      foreach buffer [concat $lead_in $lead_out] {
        if {![$buffer isDoNotTouch] && [eco_single_load $buffer] && [lsearch -exact $buffers $buffer] < 0} {
          lappend buffers $buffer
        }
      }
    }
  }
  return [list $moves $buffers]
}

proc eco_pull_round {round} {
  lassign [eco_pull_plan] moves buffers
  if {[llength $moves] == 0} {
    puts "ECO: no stranded gate on the ends short of setup"
    return ""
  }
  eco_round_open
  global_route -start_incremental
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach move $moves {
    lassign $move inst x y
    puts [format "ECO: pull %s to %.1f %.1f" [$inst getName] $x $y]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
  # An empty list would take out every buffer of the design
  if {[llength $buffers] > 0} {
    puts "ECO: [llength $buffers] buffers taken out of the pulled paths"
    remove_buffers [get_cells [lmap buffer $buffers {$buffer getName}]]
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  eco_extract
  return [eco_figures $round]
}

# Repair round by round
# A round is kept if it leaves fewer pins over their limits without falling
# further short of the margins, or falls less short, by 0.1 ps or onto the
# margins, without more pins over their limits. Once a round is taken back
# with setup still short, a round of pulled gates gets its try, and rounds
# of repair go on after one that was kept.
proc eco_better {after figures} {
  set fewer [expr {[dict get $after limits] < [dict get $figures limits]}]
  set no_more [expr {[dict get $after limits] <= [dict get $figures limits]}]
  set shorter [expr {[dict get $after short] < [dict get $figures short]
    && ([dict get $after short] == 0 || [dict get $after short] < [dict get $figures short] - 0.1)}]
  set no_further [expr {[dict get $after short] <= [dict get $figures short]}]
  return [expr {($fewer && $no_further) || ($no_more && $shorter)}]
}
set pulls 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {[dict get $figures short] == 0 && [dict get $figures limits] == 0} {
    puts "ECO: margins met and limits clean after [expr {$round - 1}] rounds"
    break
  }
  eco_round_open
  global_route -start_incremental

  # Repair only what the forecast finds short
  # Each repair also changes ends that meet their margin, and the nets it
  # changes are timed without their wires until the next extraction: in
  # run 63 the repair of limits, run with no pin over its limit, rebuffered
  # 91 nets in the second round, and setup on the forecast came out 15.2 ps
  # below what the repair had read.
  if {[dict get $figures limits] > 0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  }
  if {[dict get $figures setup] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {[dict get $figures hold] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::eco_hold_options
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  eco_extract
  set after [eco_figures $round]
  if {[eco_better $after $figures]} {
    eco_round_close keep
    set figures $after
    continue
  }
  eco_round_close undo
  puts "ECO: round $round taken back"
  if {$pulls >= $::env(ECO_PULL_ROUNDS) || [dict get $figures setup] >= $::env(ECO_SETUP_MARGIN)} {
    break
  }
  incr pulls
  set after [eco_pull_round $round]
  if {$after eq ""} {
    break
  }
  if {[eco_better $after $figures]} {
    eco_round_close keep
    set figures $after
  } else {
    eco_round_close undo
    puts "ECO: round $round of pulled gates taken back"
    break
  }
}

puts "ECO: after repair, on the forecast"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
puts "ECO: [expr {[clock seconds] - $eco_start}] s"
