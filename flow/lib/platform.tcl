# ============================================================================
# platform.tcl : platform setup with strict constraint reading
# ============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(FLOW_LIB)/sdc.tcl
