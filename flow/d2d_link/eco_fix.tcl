# ============================================================================
# eco_fix.tcl : ECO timing fixes on the routed partition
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
read_sdc $::env(ECO_FIX_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_ODB)
set frozen_block [[$frozen_db getChip] getBlock]
proc is_frozen {inst} {
    return [expr {[$::frozen_block findInst [$inst getName]] ne "NULL"}]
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

# Port registers' offsets from the mean, in ps, at each corner
proc port_register_offsets {pins} {
    set offsets [corner_clock_offsets]
    set found {}
    foreach pin $pins {
        if {[dict exists $offsets $pin]} {
            dict set found $pin [dict get $offsets $pin]
        }
    }
    return $found
}

proc offset_range {offsets} {
    set values {}
    dict for {pin corners} $offsets {
        lappend values {*}[dict values $corners]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set copy $::env(OBJECTS_DIR)/eco_fix.odb
set spef $::env(OBJECTS_DIR)/eco_fix.spef
read_extracted_parasitics $copy $spef
report_figures before

# The routed partition's global route stays, and only nets that the fixes
# change get a new one, so that the detailed router keeps every other wire.
if {![grt::have_routes]} {
    error "the routed database keeps no global route"
}
global_route -start_incremental
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
set connections [net_connections $block]

# ----------------------------------------------------------------------------
# Scan chain heads
# ----------------------------------------------------------------------------

# The patch put the added flops of chain 9 ahead of its first frozen flop,
# so u_axi_manager/w_stage3_data_q[135] took scan_in[9] and became a port
# register, clocked 135 ps after the mean on the added gate's tree (run
# 034). A chain that starts with added flops gets its first frozen flop
# back at its head, ahead of them. The SI nets keep their hold buffers.

# The SI pin that a scan net reaches, through buffers
proc scan_successor {net} {
    set queue [list $net]
    set seen 0
    while {[llength $queue] > 0 && $seen < 256} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr seen
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A" \
                    && [string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc scan_output_successor {inst} {
    set successor [scan_successor [[$inst findITerm QN] getNet]]
    if {$successor eq ""} {
        error "scan: no successor of [$inst getName]"
    }
    return $successor
}

set reordered {}
foreach port [$block getBTerms] {
    if {![string match scan_in* [$port getName]]} {
        continue
    }
    set head_pin [scan_successor [$port getNet]]
    if {$head_pin eq ""} {
        error "scan: [$port getName] reaches no flop"
    }
    set head [$head_pin getInst]
    if {[is_frozen $head]} {
        continue
    }
    set tail $head
    set first_pin [scan_output_successor $tail]
    while {![is_frozen [$first_pin getInst]]} {
        set tail [$first_pin getInst]
        set first_pin [scan_output_successor $tail]
    }
    set first [$first_pin getInst]
    set second_pin [scan_output_successor $first]

    set port_net   [$head_pin getNet]
    set tail_net   [$first_pin getNet]
    set first_net  [$second_pin getNet]
    foreach {iterm net} [list $first_pin $port_net $head_pin $first_net $second_pin $tail_net] {
        $iterm disconnect
        $iterm connect $net
    }
    dict set reordered [$port getName] [list [$head getName] [$tail getName] [$first getName]]
    note "scan: [$port getName] starts at [$first getName] again, ahead of the added flops [$head getName] to [$tail getName]"
}

# The chain list of the patch, with the new order
set channel [open $::env(REPORTS_DIR)/scan_chains.txt]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set output {}
set index 0
while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    lappend output $line
    incr index
    if {![regexp {^chain \d+ clock \S+ in (\S+) out } $line -> port] || ![dict exists $reordered $port]} {
        continue
    }
    lassign [dict get $reordered $port] head tail first
    set names {}
    while {$index < [llength $lines] && [string match "  *" [lindex $lines $index]]} {
        lappend names [string trim [lindex $lines $index]]
        incr index
    }
    set at [lsearch -exact $names $first]
    if {[lindex $names 0] ne $head || $at < 1 || [lindex $names [expr {$at - 1}]] ne $tail} {
        error "scan: the chain list of $port does not match the database"
    }
    set names [concat [list $first] [lrange $names 0 [expr {$at - 1}]] [lrange $names [expr {$at + 1}] end]]
    foreach name $names {
        lappend output "  $name"
    }
}
set channel [open $::env(REPORTS_DIR)/scan_chains_fixed.txt w]
puts $channel [join $output \n]
close $channel
note "scan: [dict size $reordered] chains start at a frozen flop again"

# Registers at the ports, the reset aside, as in the port window
set port_pins [port_register_clock_pins {phy_* axi_* cfg_* sts_* trn_* err_* scan_*}]
set offsets [port_register_offsets $port_pins]
note [format "clock: %d port registers, %.1f to %.1f ps from the mean at any corner" \
    [dict size $offsets] {*}[offset_range $offsets]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# As in the first repair, frozen cells keep their places and footprints,
# and only their Vt may change. The flow reads setup at SS about 8 ps
# better than sign-off on this database (run 034), which the setup margin
# covers. Hold at FF reads worse here than in sign-off, so its margin is
# small.
set slew_margin  15
set setup_margin 15
set hold_margin  1

repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
unset_path_exceptions -hold -to [all_outputs]
report_figures repaired

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

set added    0
set resized  0
set restored 0
set vt       0
set locked   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
        continue
    }
    set master [dict get $masters $name]
    if {[is_frozen $inst]} {
        if {[$inst getMaster] ne $master} {
            if {[[$inst getMaster] getWidth] != [$master getWidth]} {
                $inst swapMaster $master
                incr restored
            } else {
                incr vt
            }
        }
    } elseif {[$inst getMaster] ne $master} {
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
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

set moved 0
foreach inst [$block getInsts] {
    set frozen [$frozen_block findInst [$inst getName]]
    if {$frozen ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne [list {*}[$frozen getLocation] [$frozen getOrient]]} {
        incr moved
    }
}
note "fix: $added cells added, $resized added cells resized, $vt frozen cells of another Vt, $restored frozen cells resized back"
note "fix: $moved frozen cells away from their frozen places"
if {$moved > 0} {
    error "$moved frozen cells moved"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every other net keeps its wires. Nets whose pins changed or moved lose
# theirs and get a global route of their own.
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

# The router can stop with DRT-1231 on a pin beside the changes, whose net
# then loses its wires too, and routing starts again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_fix_drc.rpt -drc_report_iter_step 8 -verbose 1]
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

# ----------------------------------------------------------------------------
# Setup by Vt on the new wires
# ----------------------------------------------------------------------------

read_extracted_parasitics $copy $spef
report_figures routed

set db [ord::get_db]
set margin [expr {5 * 1e-12}]
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $margin -sort_by_slack] {
    set cells {}
    foreach point [lreverse [get_property $path points]] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    lappend failing [get_property $path endpoint] $cells
}
set swapped 0
set left 0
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
                incr swapped
            }
        }
    }
    if {[get_property $endpoint slack_max] < $margin} {
        incr left
    }
}

read_extracted_parasitics $copy $spef
report_figures swapped
set offsets [port_register_offsets $port_pins]
note [format "clock: port registers %.1f to %.1f ps from the mean at any corner" {*}[offset_range $offsets]]
note "vt: $swapped cells to SLVT, $left endpoints left below the margin"
write_db $::env(RESULTS_DIR)/6_eco_fixed.odb
file delete $copy $spef
close $report
