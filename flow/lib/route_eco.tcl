# ============================================================================
# route_eco.tcl : timing repair on extracted parasitics after detailed route
# ============================================================================

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Extraction rewrites the routed wires in a form that the detailed router
# then reads as thousands of opens, so it runs in a session of its own on a
# copy of the database. Every corner takes the one extraction, because the
# platform has a single set of rules.
proc read_extracted_parasitics {name} {
    set odb  $::env(OBJECTS_DIR)/$name.odb
    set spef $::env(OBJECTS_DIR)/$name.spef
    file delete $spef
    write_db $odb
    set commands [list \
        "read_db $odb" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
        "write_spef $spef"]
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        << [join $commands \n] >@ stdout 2>@ stderr
    file delete $odb $::env(DESIGN_NAME).totCap
    if {![file exists $spef]} {
        error "no parasitics extracted into $spef"
    }
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $spef
    }
}

proc report_eco_figures {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts [format "route eco %-8s %-5s setup %7.1f ps   hold %7.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    puts [format "route eco %-8s %d setup and %d hold endpoints violated, %d slew and %d capacitance pins over" \
        $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Each signal net with its pins' cells, masters and places
proc net_connections {block} {
    set connections {}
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

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# Repair estimates the nets that it changes, and the rest keep their
# extracted values.
estimate_parasitics -placement
read_extracted_parasitics route_eco_before
report_eco_figures before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
#
# The constraints are the stage's own. Sourcing the SDC again would move the
# port budgets to another reference register, and OpenSTA cannot safely
# replace an input delay that has a reference pin. At the top that
# register's offset from the mean moved by about 1.5 ps between the written
# budgets and the extracted tree (run 019), which the margins cover.
#
# Setup repair only resizes and swaps Vt and pins. Buffering a routed net
# needs its global route, which the router rebuilds from the detailed wires
# with pins missing (RSZ-0074).

# The margins are the level's own (ROUTE_ECO_SETUP_MARGIN and
# ROUTE_ECO_HOLD_MARGIN, in ps). The hold margin covers the new cells'
# wires, which are estimated until they are routed, and the typical corner,
# which the flow does not load. Hold repair keeps the setup margin too.
set setup_margin $::env(ROUTE_ECO_SETUP_MARGIN)
set hold_margin  $::env(ROUTE_ECO_HOLD_MARGIN)

# Cells and nets before repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [net_connections $block]

# Slew, capacitance, setup and hold
global_route -start_incremental
repair_design_helper
log_cmd repair_timing -setup -setup_margin $setup_margin \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
report_eco_figures repaired

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells held in place
set added   0
set resized 0
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]

log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

# Wires of nets whose pins changed or moved
set rerouted 0
dict for {name pins} [net_connections $block] {
    if {[dict exists $connections $name] && [dict get $connections $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "route eco: $added cells added, $resized resized, $removed removed, $rerouted nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt

# The router can stop with DRT-1231 on a pin whose net repair did not
# touch. Those nets lose their wires too, and routing starts again.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list log_cmd detailed_route {*}$::all_args]} message]} {
        break
    }
    set stranded {}
    foreach line [split $route_log \n] {
        if {![string match "*DRT-1231*" $line]} {
            continue
        }
        foreach word [split $line] {
            set word [string trim $word {.,;:()'"`}]
            foreach name [list $word [string map {[ \\[ ] \\]} $word]] {
                set iterm [$block findITerm $name]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    dict set stranded [[$iterm getNet] getName] 1
                } elseif {[$block findNet $name] ne "NULL"} {
                    dict set stranded $name 1
                }
            }
        }
    }
    if {$message ne "DRT-1231" || [dict size $stranded] == 0 || $attempt == 3} {
        error $message
    }
    foreach name [dict keys $stranded] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "route eco: DRT-1231, [dict size $stranded] more nets rerouted: [dict keys $stranded]"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

read_extracted_parasitics route_eco_after
report_eco_figures after

# Routed and clean
set violations [drt::detailed_route_num_drvs]
puts "route eco: $violations DRC violations after rerouting"
if {$violations > 0} {
    error "route eco left $violations DRC violations"
}
if {![design_is_routed -verbose]} {
    error "route eco left unrouted nets"
}
