# Routed parasitics in sign-off's setting

foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

# Give the cuts the kit's via resistance
# The technology LEF has none, so the extractor would read every via as a
# short. The values are the platform's own, in kOhm per cut.
set tech [ord::get_db_tech]
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
  }
}
close $platform_rc

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RC_SPEF)
