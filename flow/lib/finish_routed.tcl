# ============================================================================
# finish_routed.tcl : fill and database after a held route
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# A routed database (FINISH_ODB), or a spliced DEF (FINISH_DEF) that holds
# the kept wires and the newly routed nets. Supply rules are not carried by
# a DEF, so they are given again.
if {[info exists ::env(FINISH_ODB)]} {
    read_db $::env(FINISH_ODB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(FINISH_DEF)
}
read_sdc $::env(FINISH_SDC)
source $::env(LAYER_PARASITICS_FILE)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed -verbose]} {
    error "the spliced database has unrouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(FINISH_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
