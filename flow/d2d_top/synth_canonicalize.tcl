# ============================================================================
# synth_canonicalize.tcl : d2d_top hook after reading the RTL
# ============================================================================

# The reader attaches the partition's parameter defaults to each instance of
# the black box, which the netlist reader then refuses. The partition is
# hardened with its defaults, so the values are dropped.
set link_parameters {}
foreach line [split [tee -q -s result.string dump t:d2d_link] "\n"] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
        dict set link_parameters $name 1
    }
}
foreach name [dict keys $link_parameters] {
    setparam -unset $name t:d2d_link
}
