# ============================================================================
# eco.tcl : W-queue SEC-DED change on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/eco.tcl

set report [open $::env(REPORTS_DIR)/eco.rpt w]
set start_time [clock seconds]
proc note {text} {
    set text [format "%5d s  %s" [expr {[clock seconds] - $::start_time}] $text]
    puts $text
    puts $::report $text
    flush $::report
}

# ----------------------------------------------------------------------------
# Frozen partition
# ----------------------------------------------------------------------------

read_db $::env(ECO_FROZEN_ODB)
read_sdc $::env(ECO_FROZEN_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Slack before, on the sign-off parasitics
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
note [format "slack before  setup %.1f ps  hold %.1f ps" $setup_before $hold_before]

# Frozen places, and pins of each net, for the counts and to tell which
# nets must be routed again
set frozen_places [dict create]
foreach inst [$block getInsts] {
    dict set frozen_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set frozen_pins [dict create]
foreach net [$block getNets] {
    dict set frozen_pins [$net getName] [eco::pin_set $net]
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

set old_db [odb::dbDatabase_create]
odb::read_db $old_db $::env(ECO_OLD_NETLIST)
set eco::old_block [[$old_db getChip] getBlock]

set new_db [odb::dbDatabase_create]
odb::read_db $new_db $::env(ECO_NEW_NETLIST)
set eco::new_block [[$new_db getChip] getBlock]

set changed_file [open $::env(ECO_CHANGED)]
set eco::changed_paths [split [string trim [read $changed_file]] \n]
close $changed_file

# Signatures draw from a fixed seed, so that a run repeats
expr {srand(1)}

# Registers by name, renamed ones by their inputs
lassign [eco::match_registers] fresh gone
note "registers: [array size eco::aliases] renamed, [llength $fresh] added, [llength $gone] removed"
foreach {name new_name} [array get eco::aliases old,*] {
    puts $report "  renamed  [string range $name 4 end]  $new_name"
}
foreach inst $gone {
    puts $report "  removed  [$inst getName]"
}

# Added registers are scan flip-flops, SDFH for DFFHQN, like the rest
set added_flops {}
foreach new_inst $fresh {
    set master_name [[$new_inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(S?[LR])$} $master_name -> edge drive flavor]} {
        set master_name SDF${edge}x${drive}_ASAP7_75t_${flavor}
    }
    set inst [eco::create $master_name [$new_inst getName] 1]
    if {[string match SDF* $master_name]} {
        lappend added_flops $inst
    }
}

# Sinks of the new netlist whose function differs in the routed database.
# The scan outputs are tied low in the new netlist and left to the chains.
set inserted_ports {scan_out*}
eco::index $block
note "index: [dict size $eco::by_signature] functions"
set changed_sinks {}
foreach sink [eco::sinks $eco::new_block] {
    lassign $sink inst_name pin net
    if {$inst_name eq ""} {
        if {[eco::matches $inserted_ports $pin]} {
            continue
        }
        set routed_net [[$block findBTerm $pin] getNet]
    } else {
        set routed_net [[[$block findInst $inst_name] findITerm $pin] getNet]
    }
    if {$routed_net eq "NULL" || [eco::signature new $net] != [eco::signature routed $routed_net]} {
        lappend changed_sinks $sink
    }
}
note "sinks: [llength $changed_sinks] changed or added"
foreach sink $changed_sinks {
    if {[lindex $sink 0] eq ""} {
        puts $report "  port     [lindex $sink 1]"
    }
}

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

# Register, clock gate and macro inputs take the new function. Clocks follow
# placement.
foreach sink $changed_sinks {
    lassign $sink inst_name pin net
    if {$inst_name ne "" && $pin ne "CLK"} {
        eco::rewire [[$block findInst $inst_name] findITerm $pin] [eco::materialize $net]
    }
}

# Changed output ports are driven through a buffer of their own
foreach sink $changed_sinks {
    lassign $sink inst_name port net
    if {$inst_name ne ""} {
        continue
    }
    set port_net [[$block findBTerm $port] getNet]
    set driver [eco::driver $port_net]
    if {$driver ne ""} {
        eco::touch $port_net
        $driver disconnect
    }
    set buffer [eco::create BUFx2_ASAP7_75t_L eco_output_[incr eco::eco_index]]
    eco::connect [$buffer findITerm A] [eco::materialize $net]
    eco::connect [$buffer findITerm Y] $port_net
}

# Scan flip-flops hold their state in shift until they are chained
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $added_flops {
    eco::connect [$inst findITerm SE] $scan_enable
    eco::connect [$inst findITerm SI] [eco::output_net $inst QN [$inst getName]_QN]
}

# Removed registers leave their chains, then dead logic goes
foreach inst $gone {
    set scan_net [[$inst findITerm SI] getNet]
    foreach iterm [eco::loads [[$inst findITerm QN] getNet]] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            eco::connect $iterm $scan_net
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            eco::touch [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
set swept [eco::sweep]
note "cells: [dict size $eco::created] added, [llength $swept] removed, [llength $eco::rewired] pins rewired"
foreach name $swept {
    puts $report "  swept    $name"
}

# Every sink of the new netlist against the patched database
eco::forget routed
set mismatches 0
foreach sink [eco::sinks $eco::new_block] {
    lassign $sink inst_name pin net
    if {$pin eq "CLK" || ($inst_name eq "" && [eco::matches $inserted_ports $pin])} {
        continue
    }
    if {$inst_name eq ""} {
        set routed_net [[$block findBTerm $pin] getNet]
    } else {
        set inst [$block findInst $inst_name]
        set routed_net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    }
    if {$routed_net eq "NULL" || [eco::signature routed $routed_net] != [eco::signature new $net]} {
        incr mismatches
        puts $report "  differs  $inst_name/$pin"
    }
}
if {$mismatches > 0} {
    error "eco: $mismatches sinks of the patched database differ from the new netlist"
}
note "patch: every sink of the new netlist matches"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Room for the change: the area kept free above the W queue for the
# decoder, the added stage and the flags, and the channel between the W
# macros' pin lanes for the encoder
set pin_lane 2.5
set w_macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set inst
}]
set w_west  [tcl::mathfunc::max {*}[lmap inst $w_macros {expr {[$inst getOrient] eq "MY" ? [microns [[$inst getBBox] xMax]] : 0}}]]
set w_east  [tcl::mathfunc::min {*}[lmap inst $w_macros {expr {[$inst getOrient] eq "R0" ? [microns [[$inst getBBox] xMin]] : 1e9}}]]
set w_south [tcl::mathfunc::min {*}[lmap inst $w_macros {microns [[$inst getBBox] yMin]}]]
set w_north [tcl::mathfunc::max {*}[lmap inst $w_macros {microns [[$inst getBBox] yMax]}]]
set channel [list [expr {$w_west + $pin_lane}] $w_south [expr {$w_east - $pin_lane}] $w_north]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [microns [$box yMin]] >= $w_north} {
        set kept [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set boxes [list $kept $channel]
note "room: [join [lmap box $boxes {format {(%.1f %.1f) to (%.1f %.1f)} {*}$box}] {, }]"

# Start places: each added cell at the mean of its neighbours, the frozen
# ones fixed, repeated, and then brought into its room. The encoder feeds
# the W macros, and the decoder and flags feed the added registers. A cell
# of the changed control logic whose place is far from the kept area stays
# beside its neighbours, in a gap that is cleared of fill.
set added_states [lmap inst $fresh {$block findInst [$inst getName]}]
set rooms [dict create]
foreach name [concat [lmap inst $added_states {$inst getName}] [eco::feeding $added_states]] {
    dict set rooms $name $kept
}
set encoder [eco::feeding $w_macros]
foreach name $encoder {
    dict set rooms $name $channel
}
set added [lmap name [dict keys $eco::created] {$block findInst $name}]
set outside [eco::spread $added $boxes $rooms 20 25.0]

# Drawn to their neighbours, the decoder's cells gathered in the east half
# of the kept area, two 10 um squares there held about 80 um2 of cells each
# against 11 in the square west of them, and every second route of the
# change spent its last iterations in those squares (runs 032 to 034). The
# kept area's cells are therefore spread evenly over it, in their order.
set kept_cells {}
foreach inst $added {
    if {[dict exists $rooms [$inst getName]] && [dict get $rooms [$inst getName]] eq $kept} {
        lappend kept_cells $inst
    }
}
eco::even_out $kept_cells $kept 3
note "placement: [llength $kept_cells] cells spread evenly over the kept area"
note "placement: [llength $encoder] encoder cells, [expr {[dict size $rooms] - [llength $encoder]}] cells of the decoder and added stage"
set gaps {}
foreach inst $outside {
    set box [$inst getBBox]
    lappend gaps [list [expr {[microns [$box xMin]] - 1.0}] [expr {[microns [$box yMin]] - 0.27}] \
                       [expr {[microns [$box xMax]] + 1.0}] [expr {[microns [$box yMax]] + 0.27}]]
}

# Fill comes out of the rooms and the gaps
set fill_removed [eco::clear_fill [concat $boxes $gaps]]
note "placement: [expr {[llength $added] - [llength $outside]}] cells in the rooms, [llength $outside] beside their neighbours, $fill_removed fill cells removed"
set outside_modules [dict create]
foreach inst $outside {
    dict incr outside_modules [eco::parent [$inst getName]]
}
dict for {module count} $outside_modules {
    puts $report "  beside   $module  $count"
}

# Legalize the added cells alone, with the fill under any of them that
# repair placed outside the rooms removed
proc legalize {} {
    set block [ord::get_db_block]
    set windows {}
    foreach name [dict keys $::eco::created] {
        set box [[$block findInst $name] getBBox]
        set x0 [ord::dbu_to_microns [$box xMin]]
        set y0 [ord::dbu_to_microns [$box yMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        set y1 [ord::dbu_to_microns [$box yMax]]
        set inside 0
        foreach room $::boxes {
            lassign $room rx0 ry0 rx1 ry1
            if {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend windows [list [expr {$x0 - 3.0}] [expr {$y0 - 0.54}] [expr {$x1 + 3.0}] [expr {$y1 + 0.54}]]
        }
    }
    incr ::fill_removed [eco::clear_fill $windows]

    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $::eco::created [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {40 20}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize
note "placement: [llength $added] cells legalized"

# ----------------------------------------------------------------------------
# Clock and scan of the added registers
# ----------------------------------------------------------------------------

# Each added register hangs on the nearest leaf of its clock, and the added
# clock gate's registers get a tree of their own
foreach new_inst $fresh {
    set inst [$block findInst [$new_inst getName]]
    set clock [[$new_inst findITerm CLK] getNet]
    set driver [eco::driver $clock]
    if {$driver ne "" && [dict exists $eco::created [[$driver getInst] getName]]} {
        eco::connect [$inst findITerm CLK] [eco::materialize $clock]
    } else {
        eco::connect [$inst findITerm CLK] [eco::nearest_leaf $inst $clock]
    }
}
foreach inst $added {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        eco::clock_tree [[$inst findITerm GCLK] getNet] BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L 12
    }
}

# Scan enable from the nearest frozen flop, and the added flops spread over
# the ten chains in lengths that differ by one at most
foreach inst $added_flops {
    eco::connect [$inst findITerm SE] [eco::nearest_scan_enable $inst]
}
set chains [eco::insert_scan $::env(ECO_CHAINS) $added_flops]
eco::write_chains $chains $::env(REPORTS_DIR)/scan_chains.txt
note "scan: [llength $added_flops] flops on [dict size $chains] chains, longest [tcl::mathfunc::max {*}[lmap {index chain} $chains {llength [dict get $chain flops]}]]"

legalize

write_db $::env(RESULTS_DIR)/6_eco_placed.odb

# ----------------------------------------------------------------------------
# Timing repair of the added logic
# ----------------------------------------------------------------------------

# Only paths into what the added cells reach are repaired, so the other
# endpoints, the frozen design's own PHY inputs among them, are set aside
# for now. Frozen cells that repair makes wider or narrower get their own
# master back, since they must keep their places.
set reached [eco::reached [dict keys $eco::created]]
set aside {}
set frozen_masters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco::created $name]} {
        continue
    }
    dict set frozen_masters $name [$inst getMaster]
    if {![eco::is_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [string tolower $pin] ne "clk" && ![dict exists $reached $name/$pin]} {
            lappend aside [sta::find_pin $name/$pin]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![dict exists $reached port:[$bterm getName]]} {
        lappend aside [sta::find_pin [$bterm getName]]
    }
}
set_false_path -to $aside
note "repair: [dict size $reached] endpoints reached, [llength $aside] set aside"

# Buffer removal is left out: the incremental global router keeps the
# frozen guides, which no longer reach the pins of a merged net (GRT-0703).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
repair_timing_helper -hold -skip_buffer_removal

set restored 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_masters $name]} {
        dict set eco::created $name 1
        continue
    }
    set master [dict get $frozen_masters $name]
    if {[$inst getMaster] eq $master} {
        continue
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
        $inst swapMaster $master
        incr restored
    } else {
        incr swapped
    }
}
note "repair: [expr {[dict size $eco::created] - [llength $added]}] cells added, $swapped frozen cells of another Vt, $restored resized back"
legalize
unset_path_exceptions -to $aside
estimate_parasitics -placement
set setup_placed [worst_slack -max]
set hold_placed  [worst_slack -min]
note [format "slack placed  setup %.1f ps  hold %.1f ps (estimated wires)" $setup_placed $hold_placed]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Nets whose pins changed lose their wires, and the rest keep theirs. The
# routes run in sessions of their own.
set rerouted 0
foreach name [dict keys $eco::touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ([dict exists $frozen_pins $name] && [dict get $frozen_pins $name] eq [eco::pin_set $net])} {
        continue
    }
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Counts against the frozen database
set moved 0
dict for {name place} $frozen_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne "NONE"
        && [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
        incr moved
    }
}
note "cells_added [dict size $eco::created], cells_removed [llength $swept], cells_moved $moved, nets_rerouted $rerouted"

# ----------------------------------------------------------------------------
# Routing keep-out
# ----------------------------------------------------------------------------

# The top was routed against the frozen abstract, whose obstruction ends at
# the core's west and east edges. In run 038 one net of the change's routes
# ran in the strip east of the core, the abstract grew by 0.42 um and the
# top's wires shorted to it. Both strips are blocked on every routing layer
# until the second route, which takes the blockages out again.
set die  [$block getDieArea]
set core [$block getCoreArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] [$core xMin] [$die yMax]
    odb::dbObstruction_create $block $tech_layer [$core xMax] [$die yMin] [$die xMax] [$die yMax]
}
note "keep-out: [llength [$block getObstructions]] routing obstructions west and east of the core"

write_db $::env(RESULTS_DIR)/6_eco_repaired.odb
write_def $::env(RESULTS_DIR)/6_eco_repaired.def
close $report
