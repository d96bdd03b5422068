# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and above, so the estimate takes M5's values
# in place of the platform's average, which is about 2.5 times too resistive.
set_wire_rc -clock -layer M5
