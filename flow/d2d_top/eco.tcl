# ============================================================================
# eco.tcl : frozen top assembled with the changed partition
# ============================================================================

# The frozen top's layout is read from its DEF against the changed
# partition's abstract, so the database names the new views while every
# cell, pin and wire of the top stays as it was.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

write_db $::env(RESULTS_DIR)/6_final.odb
