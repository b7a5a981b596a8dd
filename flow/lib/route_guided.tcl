# ============================================================================
# route_guided.tcl : detailed route of a repair along kept guides
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set_thread_count $::env(NUM_CORES)
set report [open $::env(REPORTS_DIR)/route_guided.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $::env(ROUTE_GUIDED_INPUT)
read_sdc $::env(ROUTE_GUIDED_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Nets without a guide, of more than one pin
proc unguided_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
                && [llength [$net getGuides]] == 0} {
            lappend nets $net
        }
    }
    return $nets
}

# Pins of each signal net with their cells' masters and places
proc net_connections {block} {
    set connections [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

# The routed database that the repair read
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(ROUTE_GUIDED_ROUTED)
set routed [net_connections [[$routed_db getChip] getBlock]]
odb::dbDatabase_destroy $routed_db

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

# The repair ran in a session of its own, and the global router takes up
# the kept guides only where every net has one. The repair's new nets are
# therefore cut off from their pins while it reads them, and each changed
# net is then connected again, which tells the router of it. Every other
# net keeps the guide that its first route followed.
set pending {}
foreach net [unguided_nets $block] {
    set iterms [$net getITerms]
    lappend pending $net $iterms
    foreach iterm $iterms {
        $iterm disconnect
    }
}
note "route guided: [expr {[llength $pending] / 2}] new nets without a guide"
if {![grt::have_routes]} {
    error "the repaired database keeps no global route"
}
global_route -start_incremental
foreach {net iterms} $pending {
    foreach iterm $iterms {
        $iterm connect $net
    }
}

set changed 0
dict for {name pins} [net_connections $block] {
    if {[dict exists $routed $name] && [dict get $routed $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    incr changed
}
note "route guided: $changed changed nets get a global route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_guided.rpt
set unguided [llength [unguided_nets $block]]
if {$unguided > 0} {
    error "$unguided nets left without a guide"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The repair's cells stand on the first route's wires, and routing the
# changed nets alone among those wires started from 22,695 violations and
# stopped on pins without access (run 031). Every wire is therefore
# dropped, and the router follows the kept guides, so that the frozen nets
# take about the paths they had.
set dropped 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
note "route guided: wires of $dropped nets dropped"

set route_args [list -output_drc $::env(REPORTS_DIR)/route_guided_drc.rpt -drc_report_iter_step 8 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args ROUTE_GUIDED_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

set violations [drt::detailed_route_num_drvs]
note "route guided: $violations violations after detailed routing"
check_antennas -report_file $::env(REPORTS_DIR)/route_guided_antennas.log
if {![design_is_routed -verbose]} {
    error "route guided left unrouted nets"
}

# Routing keep-outs that an earlier step set come out, since the abstract
# would count them into its obstruction.
set keep_outs [$block getObstructions]
foreach obstruction $keep_outs {
    odb::dbObstruction_destroy $obstruction
}
note "route guided: [llength $keep_outs] routing keep-outs taken out"
write_db $::env(ROUTE_GUIDED_OUTPUT).odb
write_def $::env(ROUTE_GUIDED_OUTPUT).def
close $report
if {$violations > 0} {
    error "route guided left $violations violations"
}
