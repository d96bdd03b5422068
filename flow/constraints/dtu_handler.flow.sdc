# Bouar-DTU handler, layout flow

# Read the functional constraints
source $::env(DTU_CONSTRAINTS_DIR)/dtu_handler.func.sdc

# Free the test ports
# Sign-off holds scan_en and test_mode by case analysis in each mode. The
# flow leaves both free, so that hold is repaired on the shift paths as well
# as on the functional ones.
unset_case_analysis [get_ports {scan_en test_mode}]

# Tighten the walk step
source $::env(DTU_CONSTRAINTS_DIR)/dtu_handler.walk.sdc
