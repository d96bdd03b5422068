# Rounds of a routed repair that can be taken back
#
# The top's ECO stage opens a round before its repair and closes it once the
# changes are routed and extracted again. laypnr's trials keep the design,
# its wiring, parasitics and constraints as they were when the trial opened,
# so a round that lost is undone in the session.

proc eco_round_open {} {
  begin_trial
}

# Close the newest round: keep or undo
proc eco_round_close {verdict} {
  if {$verdict eq "keep"} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Options of the hold repair
# laypnr's hold repair also pads ends that meet the margin narrowly, for
# coupling and variation that sign-off does not time (RSZ-9495). In run 63
# that put 3,927 and 640 buffers on ends already above the margin in the
# second and third rounds. -hold_missed_only keeps it to the ends that miss.
set ::eco_hold_options {-hold_missed_only}
