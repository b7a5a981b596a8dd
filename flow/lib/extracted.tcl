# ============================================================================
# extracted.tcl : extracted parasitics and slack figures
# ============================================================================

# Extraction rewrites the wires, so it runs on a copy in a session of its
# own. The platform has one set of rules for every corner.
proc read_extracted_parasitics {copy spef} {
    file delete $spef
    write_db $copy
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) << [join [list \
        "read_db $copy" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
        "write_spef $spef"] \n] >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "no parasitics extracted into $spef"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Worst slack per corner and violation counts, through the script's note
proc report_figures {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        note [format "%-9s %-5s setup %7.1f ps   hold %7.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    note [format "%-9s %d setup and %d hold endpoints violated, %d slew and %d capacitance pins over" \
        $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
