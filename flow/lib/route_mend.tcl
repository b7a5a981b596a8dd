# ============================================================================
# route_mend.tcl : last violations of a full route
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set_thread_count $::env(NUM_CORES)
set report [open $::env(REPORTS_DIR)/route_mend.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $::env(ROUTE_MEND_INPUT)
read_sdc $::env(ROUTE_MEND_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Markers of the full route
# ----------------------------------------------------------------------------

# Each marker of the router's last report gives its box and the nets
# beside it. Supply nets keep their shapes.
set markers {}
set nets [dict create]
set marker_nets [dict create]
set stream [open $::env(ROUTE_MEND_DRC)]
set type ""
foreach line [split [read $stream] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        continue
    }
    if {[regexp {srcs:(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "marker net $name is not in the database"
                }
                if {![$net isSpecial]} {
                    dict set nets $name 1
                    dict set marker_nets $name 1
                }
            }
        }
        continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
            -> x1 y1 x2 y2 layer]} {
        lappend markers [list $type $x1 $y1 $x2 $y2 $layer]
        note "marker: $type at ($x1, $y1) - ($x2, $y2) on $layer"
    }
}
close $stream
if {[llength $markers] == 0} {
    error "no marker read from $::env(ROUTE_MEND_DRC)"
}

# The nets whose pins span a box within a micron of a marker are routed
# again too, so that the router has room to move the marker's own wires.
# The wire's own box is not reachable from Tcl.
set halo [expr {1.0 * $dbu}]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] == 0} {
        continue
    }
    set first [lindex $boxes 0]
    set xmin [$first xMin]
    set ymin [$first yMin]
    set xmax [$first xMax]
    set ymax [$first yMax]
    foreach box $boxes {
        set xmin [expr {min($xmin, [$box xMin])}]
        set ymin [expr {min($ymin, [$box yMin])}]
        set xmax [expr {max($xmax, [$box xMax])}]
        set ymax [expr {max($ymax, [$box yMax])}]
    }
    foreach marker $markers {
        lassign $marker type x1 y1 x2 y2
        if {$xmin <= $x2 * $dbu + $halo && $xmax >= $x1 * $dbu - $halo \
                && $ymin <= $y2 * $dbu + $halo && $ymax >= $y1 * $dbu - $halo} {
            dict set nets [$net getName] 1
        }
    }
}

# An added cell whose pin meets a marker moves 10 sites west, since the
# router found no other access to it in its last iterations. Cells of the
# frozen database keep their places.
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ROUTE_MEND_FROZEN_ODB)
set frozen_block [[$frozen_db getChip] getBlock]
set moved {}
foreach name [dict keys $marker_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        if {[$frozen_block findInst [$inst getName]] ne "NULL" || [lsearch -exact $moved $inst] >= 0} {
            continue
        }
        foreach marker $markers {
            lassign $marker type x1 y1 x2 y2
            if {[$box xMin] <= $x2 * $dbu + $halo && [$box xMax] >= $x1 * $dbu - $halo \
                    && [$box yMin] <= $y2 * $dbu + $halo && [$box yMax] >= $y1 * $dbu - $halo} {
                lappend moved $inst
                break
            }
        }
    }
}
if {[llength $moved] > 0} {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $moved {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - 10 * $site_width}] $y
        note "mend: [$inst getName] moved from ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
}
note "mend: [llength $markers] markers, [llength $moved] cells moved, [dict size $nets] nets routed again"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The full route's global route stays in the database, so the other nets
# keep their guides and wires.
if {![grt::have_routes]} {
    error "the routed database keeps no global route"
}
global_route -start_incremental
foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_mend.rpt

# A marker that the router cannot clear stays through every further
# iteration, each a pass over the whole partition, so the count is short.
set route_args [list -output_drc $::env(REPORTS_DIR)/route_mend_drc.rpt -droute_end_iter 10 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

set violations [drt::detailed_route_num_drvs]
note "mend: $violations violations after routing"
if {![design_is_routed -verbose]} {
    error "mend left unrouted nets"
}
write_db $::env(ROUTE_MEND_OUTPUT).odb
write_def $::env(ROUTE_MEND_OUTPUT).def
close $report
if {$violations > 0} {
    error "mend left $violations violations"
}
