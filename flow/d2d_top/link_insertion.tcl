# ============================================================================
# link_insertion.tcl : partition's mean register arrival per corner
# ============================================================================
#
# The partition's timing views fold its clock insertion into their arcs, so
# the top clocks its own registers that much after the partition clock pins.
# The figure is the partition's mean register arrival from its clock pin, on
# its routed database with its extracted parasitics, and with the clock pin
# driven as the views were written (no driving cell).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set link_routed $::env(LINK_ROUTED)
read_db $link_routed/6_final.odb

set writing_views 1
set ::clock_tree_built 1
source_constraints $::env(LINK_SDC)
source $::env(LAYER_PARASITICS_FILE)

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $link_routed/6_final.spef
}
set_propagated_clock [all_clocks]

set lines [list "database $link_routed/6_final.odb"]
foreach corner $::env(CORNERS) {
    set mean [mean_clock_arrival core_clk $corner]
    if {$mean <= 0.0} {
        error "no clock arrival at the partition's registers at $corner"
    }
    puts [format "link insertion %s: %.1f ps" $corner $mean]
    lappend lines [format "%s %.1f" $corner $mean]
}

# Written last, so that a failed measurement leaves no file behind.
set output [open $::env(LINK_INSERTION) w]
puts $output [join $lines \n]
close $output
