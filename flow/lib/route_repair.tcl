# ============================================================================
# route_repair.tcl : slew and capacitance repair after global route
# ============================================================================

# Timing repair in global route follows the stage's own slew repair, and
# its buffer removal can merge a buffered fanout into one net far over the
# slew limit. Such nets are repaired again on the routed parasitics.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

estimate_parasitics -global_routing
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(FLOW_LIB)/connect.tcl
