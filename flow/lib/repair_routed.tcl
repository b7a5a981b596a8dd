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
# Nets to route
# ----------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires, and the whole level is
# then routed again by route_full.tcl.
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

write_db $::env(RESULTS_DIR)/6_repaired.odb
write_def $::env(RESULTS_DIR)/6_repaired.def
file delete $copy $spef
close $report
