# ============================================================================
# eco_vt.tcl : ECO setup by Vt on the second route
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/extracted.tcl

set_thread_count $::env(NUM_CORES)
set report [open $::env(REPORTS_DIR)/eco_vt.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $::env(ECO_VT_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_ODB)
set frozen_block [[$frozen_db getChip] getBlock]

set copy $::env(OBJECTS_DIR)/eco_vt.odb
set spef $::env(OBJECTS_DIR)/eco_vt.spef
read_extracted_parasitics $copy $spef

# The saved constraints carry the frozen partition's port references, and
# the added registers move the mean arrival that sign-off measures them
# from. The mode's own constraints are read instead, on the extracted clock
# tree and without the flow's extra PHY hold margin, so that the ports are
# timed as sign-off times them. With the saved ones, rst_n into lane 1's
# clock gates read +7.2 ps where sign-off read -3.9 ps (run 038).
unset -nocomplain ::env(PHY_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(ECO_VT_SDC)
set_propagated_clock [all_clocks]
report_figures routed
if {![design_is_routed -verbose]} {
    error "the second route left unrouted nets"
}

# ----------------------------------------------------------------------------
# Setup by Vt
# ----------------------------------------------------------------------------

# The Vt flavors of a cell share its layout, so a swap needs no routing.
# The data cells of each failing path take SLVT, nearest the endpoint
# first, the added cells before the frozen ones, until it meets the
# margin. A frozen cell of another Vt keeps its place and footprint, which
# is all that the frozen placement holds. The paths are read before any
# swap, which leaves them stale.
#
# Slack and the margin are in the SDC's unit, ps. A margin written in
# seconds was taken as 0 ps, which left rst_n into lane 1's clock gates at
# +0.2 ps, and sign-off read -0.44 ps (run 040). A swap changes the pin
# loads of its nets, so each round reads the paths of a fresh extraction,
# and the step ends once no path is below the margin or a round swaps
# nothing.
set margin 5.0
set db [ord::get_db]
set swapped 0
set frozen_swapped 0

for {set round 1} {$round <= 4} {incr round} {
    set failing {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $margin -sort_by_slack] {
        set added {}
        set kept {}
        foreach point [lreverse [get_property $path points]] {
            set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
            if {$inst eq "NULL" || [lsearch -exact $added $inst] >= 0 || [lsearch -exact $kept $inst] >= 0} {
                continue
            }
            if {[$frozen_block findInst [$inst getName]] eq "NULL"} {
                lappend added $inst
            } else {
                lappend kept $inst
            }
        }
        lappend failing [get_property $path endpoint] [concat $added $kept]
    }

    set round_swapped 0
    foreach {endpoint cells} $failing {
        foreach inst $cells {
            if {[get_property $endpoint slack_max] >= $margin} {
                break
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt] && ![string match DFF* $base] \
                    && ![string match SDF* $base] && ![string match ICG* $base]} {
                set faster [$db findMaster ${base}_ASAP7_75t_SL]
                if {$faster ne "NULL"} {
                    $inst swapMaster $faster
                    incr round_swapped
                    if {[$frozen_block findInst [$inst getName]] ne "NULL"} {
                        incr frozen_swapped
                    }
                }
            }
        }
    }
    incr swapped $round_swapped

    read_extracted_parasitics $copy $spef
    report_figures "round $round"
    set left [llength [find_timing_paths -path_delay max -group_path_count 500 -slack_max $margin]]
    note "vt: round $round, $round_swapped cells to SLVT, $left endpoints below the margin"
    if {$left == 0 || $round_swapped == 0} {
        break
    }
}

report_figures swapped
note "vt: $swapped cells to SLVT ($frozen_swapped of them frozen), $left endpoints left below the margin"
write_db $::env(RESULTS_DIR)/6_repaired_routed.odb
file delete $copy $spef
close $report
