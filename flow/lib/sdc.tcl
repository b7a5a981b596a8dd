# ============================================================================
# sdc.tcl : unmatched names in the constraints stop the run
# ============================================================================
#
# The timer only warns when a name in the constraints matches nothing, and
# drops that constraint. While a constraints file is read, those warnings
# (instance, clock, library cell, net, pin and port) are raised as errors.

if {[info commands ::sta::sta_warn_plain] eq ""} {
    set ::reading_constraints 0
    set ::unmatched_name_warnings {349 351 354 361 363 366}

    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {$::reading_constraints && $id in $::unmatched_name_warnings} {
            error "unmatched name in the constraints: $message"
        }
        ::sta::sta_warn_plain $id $message
    }

    rename ::read_sdc ::read_sdc_plain
    proc ::read_sdc {args} {
        set ::reading_constraints 1
        try {
            uplevel 1 [list ::read_sdc_plain {*}$args]
        } finally {
            set ::reading_constraints 0
        }
    }
}

proc source_constraints {file} {
    set ::reading_constraints 1
    try {
        uplevel #0 [list source $file]
    } finally {
        set ::reading_constraints 0
    }
}
