# ============================================================================
# eco_fix.tcl : last ECO timing misses on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/extracted.tcl

set_thread_count $::env(NUM_CORES)
set report [open $::env(REPORTS_DIR)/eco_fix.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $::env(ECO_FIX_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_ODB)
set frozen_block [[$frozen_db getChip] getBlock]
proc is_frozen {inst} {
    return [expr {[$::frozen_block findInst [$inst getName]] ne "NULL"}]
}

set copy $::env(OBJECTS_DIR)/eco_fix.odb
set spef $::env(OBJECTS_DIR)/eco_fix.spef
read_extracted_parasitics $copy $spef

# The stage's saved constraints carry the frozen partition's reference
# offsets. The mode's own constraints are read instead, on the extracted
# clock tree and without the flow's extra PHY hold margin, so that the port
# paths are timed as sign-off times them.
unset -nocomplain ::env(PHY_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(ECO_FIX_SDC)
set_propagated_clock [all_clocks]
report_figures before

# Pins of each signal net with their cells' places. A cell of another Vt
# has the same layout, so its nets keep their wires.
proc net_connections {block} {
    set connections [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

if {![grt::have_routes]} {
    error "the routed database keeps no global route"
}
global_route -start_incremental
remove_fillers
set connections [net_connections $block]
set port_pins [port_register_clock_pins {phy_* axi_* cfg_* sts_* trn_* err_* scan_*}]

# Slacks from get_property are in the libraries' unit, ps
set setup_margin 5.0
set hold_margin  3.0

# Failing setup endpoints at the slow corner, worst first
proc setup_endpoints {margin} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $margin -sort_by_slack] {
        lappend endpoints [get_property $path endpoint]
    }
    return [lsort -unique $endpoints]
}

proc pin_location {pin} {
    lassign [pin_center [lindex [sta::sta_to_db_pin $pin] 0]] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ----------------------------------------------------------------------------
# Capture clock of added registers
# ----------------------------------------------------------------------------

# The decoder's syndrome runs from the W word registers, which the repair
# clocked at the mean, into the flags of the added stage, whose register
# stands on a frozen leaf. An added register that misses setup is clocked
# later by a buffer on its own clock pin, one at a time, as long as the
# paths that it starts keep the margin. Its scan input then needs hold
# buffers, which the next step adds. Port registers are left alone.
set delays 0
foreach endpoint [setup_endpoints $setup_margin] {
    set inst [sta::sta_to_db_inst [$endpoint instance]]
    if {$inst eq "NULL" || [is_frozen $inst]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
        continue
    }
    set clock_pin [get_pins [$inst getName]/CLK]
    if {[lsearch -exact $port_pins $clock_pin] >= 0} {
        continue
    }
    set output [get_pins [$inst getName]/QN]
    for {set step 0} {$step < 4} {incr step} {
        set slack [get_property $endpoint slack_max]
        set downstream [get_property $output slack_max]
        if {$slack >= $setup_margin || $downstream < 2 * $setup_margin + 25.0} {
            break
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] \
            -load_pins $clock_pin -location [pin_location $clock_pin] \
            -buffer_name eco_fix_clock_$delays -net_name eco_fix_clock_net_$delays
        incr delays
    }
    note [format "clock: %s setup %.1f ps, its own paths %.1f ps" [$inst getName] \
        [get_property $endpoint slack_max] [get_property $output slack_max]]
}
note "clock: $delays delay buffers on added registers"

# ----------------------------------------------------------------------------
# Hold on scan inputs
# ----------------------------------------------------------------------------

# Scan hops into the W word registers, which the repair clocked later, and
# into the registers delayed above miss hold at the fast corner. Each gets
# buffers ahead of its SI pin while the hop keeps its setup margin.
set buffers 0
set hops {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max $hold_margin -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] eq "SI"} {
        lappend hops $endpoint
    }
}
set hops [lsort -unique $hops]
foreach endpoint $hops {
    for {set step 0} {$step < 12} {incr step} {
        if {[get_property $endpoint slack_min] >= $hold_margin || [get_property $endpoint slack_max] < 100.0} {
            break
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $endpoint] \
            -load_pins $endpoint -location [pin_location $endpoint] \
            -buffer_name eco_fix_hold_$buffers -net_name eco_fix_hold_net_$buffers
        incr buffers
    }
}
note "hold: $buffers buffers on [llength $hops] scan inputs"
report_figures estimated

# ----------------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[string match eco_fix_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set moved 0
foreach inst [$block getInsts] {
    set frozen [$frozen_block findInst [$inst getName]]
    if {$frozen ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne [list {*}[$frozen getLocation] [$frozen getOrient]]} {
        incr moved
    }
}
if {$moved > 0} {
    error "$moved frozen cells moved"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every other net keeps its wires.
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
note "fix: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fix.rpt

if {$rerouted > 0} {
    # The router can stop with DRT-1231 on a pin beside the changes. That
    # pin's net loses its wires too, and routing starts again.
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_fix_drc.rpt -verbose 1]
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
        note "fix: DRT-1231, [dict size $stranded] more nets routed again"
    }
    set violations [drt::detailed_route_num_drvs]
    note "fix: $violations violations after detailed routing"
    if {![design_is_routed -verbose]} {
        error "the fix left unrouted nets"
    }
    if {$violations > 0} {
        error "the fix left $violations violations"
    }

    read_extracted_parasitics $copy $spef
    report_figures routed
}

# ----------------------------------------------------------------------------
# Setup by Vt
# ----------------------------------------------------------------------------

# As in the Vt step, the data cells of each failing path take SLVT, nearest
# the endpoint first and the added cells before the frozen ones. A frozen
# cell keeps its place and footprint. A swap needs no routing, so the swaps
# are chosen on the extracted wires of the route above.
set db [ord::get_db]
set swapped 0
foreach endpoint [setup_endpoints $setup_margin] {
    set path [find_timing_paths -path_delay max -to $endpoint]
    set added {}
    set kept {}
    foreach point [lreverse [get_property $path points]] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        if {$inst eq "NULL" || [lsearch -exact $added $inst] >= 0 || [lsearch -exact $kept $inst] >= 0} {
            continue
        }
        if {[is_frozen $inst]} {
            lappend kept $inst
        } else {
            lappend added $inst
        }
    }
    foreach inst [concat $added $kept] {
        if {[get_property $endpoint slack_max] >= $setup_margin} {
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
}
note "vt: $swapped cells to SLVT"
report_figures swapped

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
write_db $::env(RESULTS_DIR)/6_eco_fixed.odb
file delete $copy $spef
close $report
