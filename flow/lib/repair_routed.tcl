# ============================================================================
# repair_routed.tcl : hold and slew repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set_thread_count $::env(NUM_CORES)
set report [open $::env(REPORTS_DIR)/repair_routed.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $::env(REPAIR_INPUT_ODB)
read_sdc $::env(REPAIR_INPUT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction rewrites the wires, so it runs on a copy in a session of its
# own. The platform has one set of rules for every corner.
set copy $::env(OBJECTS_DIR)/repair_routed.odb
set spef $::env(OBJECTS_DIR)/repair_routed.spef
proc read_extracted_parasitics {} {
    file delete $::spef
    write_db $::copy
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) << [join [list \
        "read_db $::copy" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
        "write_spef $::spef"] \n] >@ stdout 2>@ stderr
    if {![file exists $::spef]} {
        error "no parasitics extracted into $::spef"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::spef
    }
}
read_extracted_parasitics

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

report_figures before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The routed level's global route stays in the database. Changed nets get
# a route of their own, and the rest keep theirs, so that the detailed
# router follows the same guides as in the level's own route. A fresh
# global route moved the top's clock wires and read -25.3 ps of hold at FF
# on 888 endpoints (run 031).
if {![grt::have_routes]} {
    error "the routed database keeps no global route"
}
global_route -start_incremental

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [net_connections $block]

# Cells that must keep their places (REPAIR_KEEP_FOOTPRINT) are only given
# another Vt, never another size.
set footprint {}
if {[info exists ::env(REPAIR_KEEP_FOOTPRINT)] && $::env(REPAIR_KEEP_FOOTPRINT)} {
    set footprint -match_cell_footprint
}

# Slew and capacitance on the extracted wires, with a margin of the limit
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN) {*}$footprint -verbose

# Setup, where asked for (REPAIR_SETUP), with buffers but without removing
# any
if {[info exists ::env(REPAIR_SETUP)] && $::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_buffer_removal {*}$footprint -verbose
}

# Hold on the level's own registers. The inputs of the hardened blocks
# (REPAIR_BLOCKS) and the outputs are set aside, since at the top buffers
# there cost the PHY paths their setup through the strip (run 030).
set hold_aside [all_outputs]
foreach master $::env(REPAIR_BLOCKS) {
    lappend hold_aside {*}[get_pins -of_objects [get_cells -filter "ref_name == $master" *] \
        -filter "direction == input"]
}
set_false_path -hold -to $hold_aside
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) \
    -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$footprint -verbose
unset_path_exceptions -hold -to $hold_aside
report_figures repaired

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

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
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires and get a global route.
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
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
note "repair: $added cells added, $resized resized, $removed removed, $rerouted nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# The router can stop with DRT-1231 on a pin beside the changes, whose net
# then loses its wires too, and routing starts again.
set route_args [list -output_drc $::env(REPORTS_DIR)/repair_route_drc.rpt -drc_report_iter_step 8 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    set stranded {}
    foreach line [split $route_log \n] {
        if {![string match "*DRT-1231*" $line]} {
            continue
        }
        foreach word [split $line] {
            set iterm [$block findITerm [string trim $word {.,;:()'"`}]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set stranded [[$iterm getNet] getName] 1
            }
        }
    }
    if {[dict size $stranded] == 0 || $attempt == 3} {
        error $message
    }
    foreach name [dict keys $stranded] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    note "repair: DRT-1231, [dict size $stranded] more nets routed again: [dict keys $stranded]"
}

set violations [drt::detailed_route_num_drvs]
note "repair: $violations violations after detailed routing"
if {![design_is_routed -verbose]} {
    error "repair left unrouted nets"
}

# ----------------------------------------------------------------------------
# Setup on the new wires by Vt alone
# ----------------------------------------------------------------------------

# The second route moves a few ps of setup on the top's longest paths (-5.1
# ps at SS on one reset fanout in run 031). The Vt flavors of a cell share
# its layout, so a swap needs no routing. The data cells of each failing
# path take SLVT, nearest the endpoint first, until it meets the margin.
# Swaps by repair_timing itself, through other sizes, left six nets open in
# sign-off's reading of the database (run 031), so the swaps are made here.
read_extracted_parasitics
report_figures routed
set db [ord::get_db]
set margin [expr {$::env(REPAIR_SETUP_MARGIN) * 1e-12}]
set swapped 0
set left 0
# The paths are read before any swap, which leaves them stale.
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $margin -sort_by_slack] {
    set cells {}
    foreach point [lreverse [get_property $path points]] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    lappend failing [get_full_name [get_property $path endpoint]] $cells
}
foreach {endpoint cells} $failing {
    foreach inst $cells {
        if {[get_property [get_pins $endpoint] slack_max] >= $margin} {
            break
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt] && ![string match DFF* $base] \
                && ![string match SDF* $base] && ![string match ICG* $base]} {
            set faster [$db findMaster ${base}_ASAP7_75t_SL]
            if {$faster ne "NULL"} {
                $inst swapMaster $faster
                incr swapped
            }
        }
    }
    if {[get_property [get_pins $endpoint] slack_max] < $margin} {
        incr left
    }
}
read_extracted_parasitics
report_figures swapped
note "repair: $swapped cells to SLVT after routing, $left endpoints left below the margin"
write_db $::env(RESULTS_DIR)/6_repaired_routed.odb
file delete $copy $spef
close $report
if {$violations > 0} {
    error "repair left $violations violations"
}
