# ============================================================================
# eco_repair.tcl : ECO repair on the extracted first route
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/extracted.tcl

set_thread_count $::env(NUM_CORES)
set report [open $::env(REPORTS_DIR)/eco_repair.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $::env(ECO_REPAIR_INPUT)
read_sdc $::env(ECO_REPAIR_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set copy $::env(OBJECTS_DIR)/eco_repair.odb
set spef $::env(OBJECTS_DIR)/eco_repair.spef
read_extracted_parasitics $copy $spef
report_figures before

# Cells of the frozen database, by name
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_ODB)
set frozen_block [[$frozen_db getChip] getBlock]
proc is_frozen {inst} {
    return [expr {[$::frozen_block findInst [$inst getName]] ne "NULL"}]
}

# Masters before any change, and room for new cells
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
remove_fillers

# ----------------------------------------------------------------------------
# Clock window of the added registers
# ----------------------------------------------------------------------------

# An added register hangs on the clock net of its nearest frozen load of
# the same clock, and for some that load was a frozen clock gate, whose
# net lies a level or two above the leaves. w_stage3_valid_q was so clocked
# 131 ps ahead of the mean at SS (run 031), which missed the port window
# and setup into the W stage. The added registers' clock nets get delay
# buffers in series, as the frozen port registers did, until each net's
# added registers are within the tolerance of the mean at every corner.
#
# A net that also clocks kept registers is left alone, since its added
# registers arrive with their frozen neighbours. The patch renames the W
# word registers, which keep their places, and on run 037's partition the
# delays put them 40 ps later on the W read tree, which cost the decoder
# 40 ps of setup and the scan hops into them their hold (run 038).
set kept_places [dict create]
foreach inst [$frozen_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        dict set kept_places [list $master {*}[$inst getLocation]] 1
    }
}
proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}
proc is_kept_register {inst} {
    return [expr {[is_frozen $inst]
        || [dict exists $::kept_places [list [[$inst getMaster] getName] {*}[$inst getLocation]]]}]
}

set leaves {}
set shared {}
foreach inst [$block getInsts] {
    if {![is_register $inst] || [is_kept_register $inst]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set siblings 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && [is_kept_register [$iterm getInst]]} {
            set siblings 1
            break
        }
    }
    if {$siblings} {
        dict set shared [$net getName] 1
        continue
    }
    dict lappend leaves [$net getName] [sta::find_pin [$inst getName]/CLK]
}
note "clock: [dict size $leaves] clock nets of added registers alone, [dict size $shared] shared with kept registers"

set tolerance 10.0
set delays 0
for {set round 0} {$round < 12} {incr round} {
    set offsets [corner_clock_offsets]
    set early {}
    set lowest 1e9
    set highest -1e9
    dict for {net pins} $leaves {
        set values {}
        foreach pin $pins {
            lappend values {*}[dict values [dict get $offsets $pin]]
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set lowest [expr {min($lowest, $low)}]
        set highest [expr {max($highest, $high)}]
        if {$low < -$tolerance && $high < $tolerance} {
            lappend early $net
        }
    }
    note [format "clock: round %d, added gates' registers %.1f to %.1f ps from the mean at any corner" \
        $round $lowest $highest]
    if {[llength $early] == 0} {
        break
    }
    foreach net $early {
        set pins [dict get $leaves $net]
        set x 0
        set y 0
        foreach pin $pins {
            lassign [pin_center [lindex [sta::sta_to_db_pin $pin] 0]] px py
            incr x $px
            incr y $py
        }
        set count [llength $pins]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [sta::find_net $net] -load_pins $pins \
            -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
            -buffer_name eco_clock_delay_$delays -net_name eco_clock_$delays
        set leaf [[[lindex [sta::sta_to_db_pin [lindex $pins 0]] 0] getNet] getName]
        dict unset leaves $net
        dict set leaves $leaf $pins
        incr delays
    }
}
note "clock: $delays delay buffers"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Frozen cells keep their places, so that the frozen placement holds: one
# that repair makes wider or narrower gets its own master back, and one of
# another Vt keeps it. The added cells may take any size, and any net may
# get buffers. The second route starts afresh, so the margins cover the
# change from one route to the next.
set slew_margin  15
set hold_margin  2
set setup_margin 5

# The second route lengthened the decoder's paths into the added stage by
# about 50 ps (run 038: the flags read +5.6 ps at SS here and -44.0 ps on
# the second route). While setup is repaired, the added registers' clock
# pins carry that much more setup uncertainty than the constraints give.
set constraints [read [set channel [open $::env(ECO_REPAIR_SDC)]]]
close $channel
if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) core_clk$} $constraints -> setup_uncertainty]
    || ![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) core_clk$} $constraints -> hold_uncertainty]} {
    error "no clock uncertainty of core_clk in $::env(ECO_REPAIR_SDC)"
}
set route_allowance 50.0
set added_registers {}
set added_clock_pins {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && ![is_kept_register $inst]} {
        lappend added_registers $inst
        lappend added_clock_pins [sta::find_pin [$inst getName]/CLK]
    }
}
set_clock_uncertainty -setup [expr {$setup_uncertainty + $route_allowance}] $added_clock_pins
set_clock_uncertainty -hold $hold_uncertainty $added_clock_pins
note [format "repair: %d added registers with %.0f ps of setup allowance" [llength $added_clock_pins] $route_allowance]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose

# An added register that is short is first clocked later by buffers on its
# own clock pin, one at a time, as long as the paths that it starts keep
# 35 ps after the next buffer (about 15 ps at SS). Sizing alone put 59 cells
# and 35 larger ones into the decoder's densest 10 um, where the second
# route then stalled at 143 violations (run 039). Port registers keep
# their clocks, and sign-off counts a register that rst_n reaches as one.
set port_pins [port_register_clock_pins {phy_* axi_* cfg_* sts_* trn_* err_* scan_* rst_n test_mode}]
set skews 0
foreach inst $added_registers clock_pin $added_clock_pins {
    if {[lsearch -exact $port_pins $clock_pin] >= 0} {
        continue
    }
    set data_pin [sta::find_pin [$inst getName]/D]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    for {set step 0} {$step < 3} {incr step} {
        set slack [get_property $data_pin slack_max]
        set downstream 1e9
        foreach output $outputs {
            set downstream [expr {min($downstream, [get_property $output slack_max])}]
        }
        if {$slack >= $setup_margin || $downstream < 2 * $setup_margin + 25.0 + 15.0} {
            break
        }
        lassign [pin_center [$inst findITerm CLK]] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_clock_skew_$skews -net_name eco_clock_skew_net_$skews
        incr skews
    }
    if {$step > 0} {
        set downstream 1e9
        foreach output $outputs {
            set downstream [expr {min($downstream, [get_property $output slack_max])}]
        }
        note [format "clock: %s clocked later by %d buffers, setup %.1f ps, its own paths %.1f ps" \
            [$inst getName] $step [get_property $data_pin slack_max] $downstream]
    }
}
note "clock: $skews delay buffers on added registers short of the allowance"

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
report_figures allowance
unset_clock_uncertainty -setup $added_clock_pins
unset_clock_uncertainty -hold $added_clock_pins

# The outputs are set aside for hold, as in the frozen partition's repair,
# where their minimum budget is met at the top.
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
unset_path_exceptions -hold -to [all_outputs]
report_figures repaired
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# The resizer cannot buffer a net that it has no estimate for, so nets of
# the added cells that the placement shows too long are buffered again on
# the placement's estimate. On the extracted wires alone, 61 pins stayed
# over the slew limit, on nets of up to 42 fF from the decoder to the W
# slice.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
report_figures estimated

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
# The second route of run 032 stalled at about 280 violations, every one of
# them in the 10 um square of the kept area at (40, 120) um, where the
# repair's hold buffers had joined the decoder. New and resized cells get a
# site of padding on each side, which spreads them, and the hold margin is
# 2 ps, so that fewer hold buffers join them.
set padded {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend padded [sta::find_instance [$inst getName]]
    }
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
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
note "repair: $added cells added ($delays clock delays, $skews clock skews), $resized added cells resized, $vt frozen cells of another Vt, $restored frozen cells resized back"
note "repair: $moved frozen cells away from their frozen places"
write_db $::env(RESULTS_DIR)/6_eco_mended.odb
file delete $copy $spef
close $report
