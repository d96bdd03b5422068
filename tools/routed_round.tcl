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
