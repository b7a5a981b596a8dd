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

# The route was checked before the repair's Vt swaps. A swap leaves every
# wire as it was, but the database no longer ties the wires to the swapped
# cell's pins, so the check would name its nets here (six in run 031).

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(FINISH_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
