# Bouar-DTU handler, walk step target

# Tighten the walk step
# The walk engine's address, offset and position registers must keep 100 ps
# of setup slack after placement, and synthesis and repair aim at zero slack.
# Paths into them are bounded to 1130 ps, which with the clock's setup
# uncertainty, counted here as well, leaves them 120 ps less than other
# paths. Clock latency counts as on any clocked path. A bound is used rather
# than an uncertainty on their clock pins, because the layout flow writes its
# constraints out between stages and drops uncertainties on pins. Synthesis
# and the layout flow read this file, sign-off never.
set walk_ends [get_pins {u_walk.block_addr*/D u_walk.block_offset*/D
  u_walk.row_addr*/D u_walk.position*/D}]
set_max_delay 1130 -to $walk_ends
