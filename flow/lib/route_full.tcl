# ============================================================================
# route_full.tcl : global and detailed route of a patched database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set_thread_count $::env(NUM_CORES)
read_db $::env(ROUTE_FULL_INPUT)
read_sdc $::env(ROUTE_FULL_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# The router rips up every net in its first iteration anyway, so the kept
# wires are dropped and every net gets a new global route.
set dropped 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
puts "route full: wires of $dropped nets dropped"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
source $::env(FASTROUTE_TCL)
pin_access {*}$access_args
# A few gcells of the patched area stay one track over after the global
# router's iterations (run 031). The detailed router takes them up.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_route_full.rpt -congestion_iterations 30 \
    -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [concat $access_args [list -output_drc $::env(REPORTS_DIR)/route_full_drc.rpt \
    -drc_report_iter_step 8 -verbose 1]]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args ROUTE_FULL_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

set violations [drt::detailed_route_num_drvs]
puts "route full: $violations violations after detailed routing"
check_antennas -report_file $::env(REPORTS_DIR)/route_full_antennas.log
if {![design_is_routed -verbose]} {
    error "route full left unrouted nets"
}

# The routed database is written with violations too, so that they can be
# looked at, and the step then fails.
write_db $::env(ROUTE_FULL_OUTPUT).odb
write_def $::env(ROUTE_FULL_OUTPUT).def
if {$violations > 0} {
    error "route full left $violations violations"
}
