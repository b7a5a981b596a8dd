# ============================================================================
# finish_routed.tcl : fill and database after a repeated route
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(FINISH_ODB)
read_sdc $::env(FINISH_SDC)
source $::env(LAYER_PARASITICS_FILE)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed -verbose]} {
    error "the routed database has unrouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(FINISH_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
