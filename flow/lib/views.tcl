# ============================================================================
# views.tcl : abstract and timing views of a hardened block
# ============================================================================
#
# Run once for each corner, with CORNERS naming that corner alone. With
# several corners loaded, every view gets the slow clock to output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_stage $::env(VIEW_SOURCE)
set views_dir    $::env(VIEWS_DIR)
set clock_built  [expr {[string index $source_stage 0] >= 4}]

read_db $::env(RESULTS_DIR)/$source_stage.odb

# Constraints without driving cells, which the timing model would count
# into every arc from the clock port.
set writing_views 1
set ::clock_tree_built $clock_built
source_constraints $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)

set spef_file $::env(RESULTS_DIR)/$source_stage.spef
if {[file exists $spef_file]} {
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}
if {$clock_built} {
    set_propagated_clock [all_clocks]
}

# The model would carry the source latency in every arc.
set_clock_latency -source 0 [all_clocks]

foreach corner $::env(CORNERS) {
    write_timing_model -scene $corner $views_dir/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
