# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
#
# Run from the project's root with CHECK_LEVEL and CHECK_ODB set. A missed
# target, a missing input or an unknown level ends it with exit code 1.

set level    $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)

# A placed database has no clock tree or repair buffers yet, so only the
# finished one is held to the lower end of the utilization window.
set finished [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# One `NAME = VALUE` setting of a make or TOML file, without quotes.
proc setting {file name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*=\\s*\"?(\[^\"#\\n\]*?)\"?\\s*(?:#.*)?$" $text -> value]} {
        error "$file has no setting $name"
    }
    return [string trim $value]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets {
    d2d_link {
        utilization     {planned 51.0 late_change_um2 270 window {52.0 54.0}}
        macro_orients   {R0 MY}
        west_pin_macros {fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46}
        south_pins      {phy_*}
        north_pins      {axi_* cfg_* sts_* trn_* err_* scan_* clk rst_n test_mode}
        center_pin      clk
        lane_bits       16
        lanes           16
        eco_master      fakeregfile_128x64
        partition       {}
        aspect          {}
        chains          {ports {0 1 2 3 4 5 6 7 8 9} max_length 625}
    }
    d2d_top {
        utilization     {}
        macro_orients   {R0 MY}
        west_pin_macros {}
        south_pins      {phy_*}
        north_pins      {axi_* apb_* scan_* clk pclk rst_n presetn test_mode}
        center_pin      clk
        lane_bits       16
        lanes           128
        eco_master      {}
        partition       {master d2d_link count 8 channel_max 10.0 strip_min 2.0 strip_max 3.0}
        aspect          {6.5 7.5}
        chains          {ports {80 81 82 83 84 85 86 87} max_length 625}
    }
}

# The partition after the late change keeps the frozen one's targets and
# settings, and is held to the specified 53% itself. Its added flops join
# the ten chains, which may grow to 640.
dict set targets d2d_link_eco [dict get $targets d2d_link]
dict set targets d2d_link_eco utilization {planned 53.0 late_change_um2 0 window {52.0 54.0}}
dict set targets d2d_link_eco chains {ports {0 1 2 3 4 5 6 7 8 9} max_length 640}
set settings_level [expr {$level eq "d2d_link_eco" ? "d2d_link" : $level}]

set target [dict get $targets $level]

set config_file flow/$settings_level/config.mk
set limits_file signoff/$settings_level.limits.toml
set top_layer   [setting $limits_file top_layer]
set supply_layer [setting $limits_file top_supply_layer]

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set flow_top_layer [setting $config_file MAX_ROUTING_LAYER]
if {$flow_top_layer eq $top_layer} {
    pass "flow routes up to $flow_top_layer"
} else {
    fail "flow routes up to $flow_top_layer, the limit is $top_layer"
}

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
set supply_pins 0
set misplaced_supply 0
foreach bterm [$block getBTerms] {
    set is_supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$is_supply} {
                incr supply_pins
                if {[$layer getName] ne $supply_layer} {
                    incr misplaced_supply
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}
if {$high_pins == 0} {
    pass "no signal pin above $top_layer"
} else {
    fail "$high_pins signal pin shapes above $top_layer"
}
if {$supply_pins > 0 && $misplaced_supply == 0} {
    pass "$supply_pins supply pin shapes, all on $supply_layer"
} else {
    fail "$misplaced_supply of $supply_pins supply pin shapes off $supply_layer"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set utilization_target [dict get $target utilization]
if {$utilization_target eq ""} {
    pass [format "utilization %.1f%% of %.0f um2, no target at this level" $utilization $core_area]
} else {
    set late_area [dict get $utilization_target late_change_um2]
    set planned [dict get $utilization_target planned]
    lassign [dict get $utilization_target window] low high
    set judged [expr {100.0 * ($cell_area + $late_area) / $core_area}]
    set figure [format "utilization %.1f%% of %.0f um2, planned %.1f%%" $utilization $core_area $planned]
    if {$late_area > 0} {
        append figure [format ", %.1f%% with the late change's %.0f um2" $judged $late_area]
    }
    if {!$finished} {
        if {$judged <= $high} {
            pass "$figure, at most $high% before the tree and repairs"
        } else {
            fail "$figure, above $high% before the tree and repairs"
        }
    } elseif {$judged >= $low && $judged <= $high} {
        pass "$figure, within $low to $high%"
    } else {
        fail "$figure, outside $low to $high%"
    }
}

# Vt mix, as a share of the standard cells without fill and taps
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
set slvt_pct [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 0.0}]
if {$cells > 0 && $slvt_pct <= 35.0} {
    pass [format "SLVT %.1f%% of %d cells, at most 35%%" $slvt_pct $cells]
} else {
    fail [format "SLVT %.1f%% of %d cells, above 35%%" $slvt_pct $cells]
}

# Block aspect along the die edge
set aspect_range [dict get $target aspect]
if {$aspect_range ne ""} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    lassign $aspect_range aspect_min aspect_max
    if {$aspect >= $aspect_min && $aspect <= $aspect_max} {
        pass [format "die %.0f x %.0f um, aspect %.2f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
    } else {
        fail [format "die aspect %.2f:1 outside %s to %s" $aspect $aspect_min $aspect_max]
    }
}

# ----------------------------------------------------------------------------
# Macros, halos and blockages
# ----------------------------------------------------------------------------

set halo_x [setting $config_file MACRO_ROWS_HALO_X]
set halo_y [setting $config_file MACRO_ROWS_HALO_Y]
set orients [dict get $target macro_orients]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set rows {}
foreach row [$block getRows] {
    lappend rows [box_of [$row getBBox]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [list [box_of [$blockage getBBox]] [$blockage isSoft]]
}

set macro_boxes {}
set failures_before_macros $failures
foreach inst $macros {
    set name [$inst getName]
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set orient [$inst getOrient]

    if {$orient ni $orients} {
        fail "$name is placed $orient, allowed are $orients"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    lassign [box_of $die] dx0 dy0 dx1 dy1
    if {$x0 < $dx0 || $y0 < $dy0 || $x1 > $dx1 || $y1 > $dy1} {
        fail "$name lies outside the die"
    }
    foreach other $macro_boxes {
        if {[overlaps $box [lindex $other 1]]} {
            fail "$name overlaps [lindex $other 0]"
        }
    }
    lappend macro_boxes [list $name $box]

    set keep_out [list [expr {$x0 - $halo_x + 0.01}] [expr {$y0 - $halo_y + 0.01}] \
        [expr {$x1 + $halo_x - 0.01}] [expr {$y1 + $halo_y - 0.01}]]
    foreach row $rows {
        if {[overlaps $keep_out $row]} {
            fail "$name has a row within its $halo_x x $halo_y um keep-out"
            break
        }
    }

    if {[[$inst getMaster] getName] ni [dict get $target west_pin_macros]} {
        continue
    }

    # All signal pins are on the west edge in R0, on the east edge in MY.
    set lane_width 2.0
    if {$orient eq "MY"} {
        set pin_lane [list $x1 $y0 [expr {$x1 + $lane_width}] $y1]
    } else {
        set pin_lane [list [expr {$x0 - $lane_width}] $y0 $x0 $y1]
    }
    set guarded 0
    foreach entry $blockages {
        lassign $entry blockage_box soft
        if {$soft && [overlaps $pin_lane $blockage_box]} {
            set guarded 1
        }
    }
    if {!$guarded} {
        fail "$name has no soft blockage in front of its pins"
    }
}
if {[llength $macros] > 0 && $failures == $failures_before_macros} {
    pass "[llength $macros] macros fixed in $orients with keep-outs and pin lanes"
}

set soft_count 0
foreach entry $blockages {
    if {[lindex $entry 1]} {
        incr soft_count
    }
}
if {[llength $macros] == 0 || $soft_count > 0} {
    pass "$soft_count soft blockages in channels"
} else {
    fail "no soft blockage in the macro channels"
}

# The late change needs about 270 um2 of cells beside the W queue, which
# asks for twice that in kept area. Pin lanes (under 3 um wide) don't count.
set eco_master [dict get $target eco_master]
if {$eco_master ne ""} {
    set kept_area 0.0
    foreach entry $blockages {
        lassign $entry blockage_box soft
        lassign $blockage_box bx0 by0 bx1 by1
        if {!$soft || min($bx1 - $bx0, $by1 - $by0) < 3.0} {
            continue
        }
        foreach inst $macros {
            if {[[$inst getMaster] getName] ne $eco_master} {
                continue
            }
            lassign [box_of [$inst getBBox]] x0 y0 x1 y1
            set near [list [expr {$x0 - 20.0}] [expr {$y0 - 20.0}] [expr {$x1 + 20.0}] [expr {$y1 + 20.0}]]
            if {[overlaps $near $blockage_box]} {
                set kept_area [expr {$kept_area + ($bx1 - $bx0) * ($by1 - $by0)}]
                break
            }
        }
    }
    if {$kept_area >= 540.0} {
        pass [format "%.0f um2 kept free beside the %s macros" $kept_area $eco_master]
    } else {
        fail [format "only %.0f um2 kept free beside the %s macros, 540 needed" $kept_area $eco_master]
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_center {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
        return {}
    }
    set box [$bpin getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set die_box [box_of $die]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set edge_tolerance 0.5

set south_count 0
set north_count 0
set phy_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set center [pin_center $bterm]
    if {$center eq ""} {
        fail "$name is not placed"
        continue
    }
    lassign $center x y
    if {[matches $name [dict get $target south_pins]]} {
        if {abs($y - $die_y0) > $edge_tolerance} {
            fail "$name is not on the south edge"
        }
        incr south_count
        lappend phy_pins [list $x $name]
    } elseif {[matches $name [dict get $target north_pins]]} {
        if {abs($y - $die_y1) > $edge_tolerance} {
            fail "$name is not on the north edge"
        }
        incr north_count
    } else {
        fail "$name belongs to no edge of the plan"
    }
}
pass "$south_count pins checked on the south edge, $north_count on the north edge"

# Lane order from the west: each lane's RX bits, then its TX bits.
set expected {}
set lane_bits [dict get $target lane_bits]
for {set lane 0} {$lane < [dict get $target lanes]} {incr lane} {
    foreach bus {phy_rx_data phy_tx_data} {
        for {set bit 0} {$bit < $lane_bits} {incr bit} {
            lappend expected "$bus\[[expr {$lane_bits * $lane + $bit}]\]"
        }
    }
}
set placed_order {}
foreach entry [lsort -real -index 0 $phy_pins] {
    lappend placed_order [lindex $entry 1]
}
set out_of_order 0
foreach want $expected have $placed_order {
    if {$want ne $have} {
        if {$out_of_order == 0} {
            fail "PHY pins out of lane order: $have where $want belongs"
        }
        incr out_of_order
    }
}
if {$out_of_order == 0} {
    pass "[llength $expected] PHY pins in lane order, lane 0 at the west"
}

set center_pin [dict get $target center_pin]
if {$center_pin ne ""} {
    lassign [pin_center [$block findBTerm $center_pin]] x y
    set middle [expr {($die_x0 + $die_x1) / 2.0}]
    if {abs($x - $middle) <= 1.0} {
        pass [format "%s at x = %.2f, the center of the north edge" $center_pin $x]
    } else {
        fail [format "%s at x = %.2f, not within 1 um of %.2f" $center_pin $x $middle]
    }
}

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

# Follows buffers back from a net to the port that drives it, counting
# inverters on the way. Hold repair delays scan_en at the top by some 35
# buffers ahead of the registers nearest its port (run 030), so the walk
# allows 256.
proc driving_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 256} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
        } elseif {[string match INV* $master]} {
            incr inversions
        } else {
            return {}
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# Follows buffers forward from a net to the output port that it drives.
proc driven_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return {}
        }
        set net $next
    }
    return {}
}

proc iterm_x {iterm} {
    set box [$iterm getBBox]
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set partition [dict get $target partition]
if {$partition ne ""} {
    set links {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq [dict get $partition master]} {
            lappend links [list [lindex [box_of [$inst getBBox]] 0] $inst]
        }
    }
    set links [lsort -real -index 0 $links]
    set failures_before_row $failures
    if {[llength $links] != [dict get $partition count]} {
        fail "[llength $links] partitions, the plan has [dict get $partition count]"
    }

    lassign [box_of $core] core_x0 core_y0 core_x1 core_y1
    set previous_east {}
    set previous_index -1
    foreach entry $links {
        set inst [lindex $entry 1]
        set name [$inst getName]
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1

        # Port buffer strip below the partition
        set strip [expr {$y0 - $core_y0 - $halo_y}]
        if {$strip < [dict get $partition strip_min] - 0.01 || $strip > [dict get $partition strip_max] + 0.01} {
            fail [format "%s stands on a strip of %.2f um, planned %.1f to %.1f" $name $strip \
                [dict get $partition strip_min] [dict get $partition strip_max]]
        }
        set strip_rows 0
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1
            if {$ry1 <= $y0 && $rx0 < $x1 && $x0 < $rx1} {
                incr strip_rows
            }
        }
        if {$strip_rows == 0} {
            fail "$name has no cell rows below it"
        }

        # Row order and channels
        if {$previous_east ne ""} {
            set channel [expr {$x0 - $previous_east}]
            if {$channel > [dict get $partition channel_max] + 0.001 || $channel <= 0.0} {
                fail [format "channel of %.2f um west of %s, at most %.1f allowed" $channel $name \
                    [dict get $partition channel_max]]
            }
        }
        set previous_east $x1
        set first [driving_port [[$inst findITerm {phy_rx_data[0]}] getNet]]
        if {$first eq "" || ![regexp {\[(\d+)\]} [lindex $first 0] -> bit]} {
            fail "$name: phy_rx_data\[0\] reaches no top port"
            continue
        }
        set index [expr {$bit / 256}]
        if {$index != $previous_index + 1} {
            fail "$name carries link $index out of order"
        }
        set previous_index $index

        # Top PHY pins straight below the partition pins
        set misaligned {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match phy_* $pin] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set port [lindex [driving_port [$iterm getNet]] 0]
            } else {
                set port [driven_port [$iterm getNet]]
            }
            if {$port eq ""} {
                lappend misaligned "$pin (no port)"
                continue
            }
            lassign [pin_center [$block findBTerm $port]] port_x port_y
            if {abs($port_x - [iterm_x $iterm]) > 0.05} {
                lappend misaligned "$pin ($port)"
            }
        }
        if {[llength $misaligned] > 0} {
            fail "$name: [llength $misaligned] PHY pins not above their top pins, first [lindex $misaligned 0]"
        }
    }
    if {$failures == $failures_before_row} {
        pass "[llength $links] partitions in link order on port buffer strips, channels within [dict get $partition channel_max] um, PHY pins aligned"
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain_flops 0
set scan_flops 0
set bad_enable 0
set open_input 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QN} $master]} {
        incr plain_flops
    } elseif {[regexp {^SDF[HL]x} $master]} {
        incr scan_flops
        set enable [[$inst findITerm SE] getNet]
        set source [expr {$enable eq "NULL" ? {} : [driving_port $enable]}]
        if {$source eq "" || [lindex $source 0] ne "scan_en" || [lindex $source 1] % 2} {
            incr bad_enable
        }
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_input
        }
    }
}
if {$scan_flops > 0 && $plain_flops == 0} {
    pass "$scan_flops scan flip-flops, no plain flip-flop left"
} else {
    fail "$plain_flops plain flip-flops beside $scan_flops scan flip-flops"
}
if {$bad_enable == 0 && $open_input == 0} {
    pass "every scan flip-flop has SE from scan_en and a connected SI"
} else {
    fail "$bad_enable scan flip-flops without SE from scan_en, $open_input with SI open"
}

# Chains, traced from each scan_in port through buffers and the QN of each
# flop to its scan_out port. A synchronizer's stages must follow each other,
# so that its first stage drives no other flop.
proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend sinks [$bterm getName]
                }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
                    lappend sinks $inst
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    set output [[$inst getMaster] findMTerm Y]
                    if {$output ne "NULL"} {
                        set output_net [[$inst findITerm Y] getNet]
                        if {$output_net ne "NULL"} {
                            lappend next_nets $output_net
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    return $sinks
}

set chain_targets [dict get $target chains]
set chained [dict create]
set chain_faults 0
set longest 0
foreach index [dict get $chain_targets ports] {
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set out_name "scan_out\[$index\]"
    if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
        fail "scan_in\[$index\] is missing or unconnected"
        incr chain_faults
        continue
    }
    set sinks [scan_sinks [$in_bterm getNet]]
    set order {}
    set ended 0
    while {!$ended} {
        if {[llength $sinks] != 1} {
            fail "chain $index forks or breaks after [llength $order] flops: [llength $sinks] scan loads"
            incr chain_faults
            break
        }
        set sink [lindex $sinks 0]
        if {$sink eq $out_name} {
            set ended 1
            break
        }
        if {[string match scan_out* $sink]} {
            fail "chain $index ends on $sink"
            incr chain_faults
            break
        }
        if {[dict exists $chained [$sink getName]]} {
            fail "chain $index loops back to [$sink getName]"
            incr chain_faults
            break
        }
        dict set chained [$sink getName] $index
        lappend order [$sink getName]
        set qn [[$sink findITerm QN] getNet]
        set sinks [expr {$qn eq "NULL" ? {} : [scan_sinks $qn]}]
    }
    if {!$ended} {
        continue
    }
    set longest [expr {max($longest, [llength $order])}]
    if {[llength $order] > [dict get $chain_targets max_length]} {
        fail "chain $index holds [llength $order] flops, above [dict get $chain_targets max_length]"
        incr chain_faults
    }

    # Synchronizer stages in a row, the last stage leaving
    set seen_groups {}
    set previous_group ""
    set previous_name ""
    foreach name [concat $order [list {}]] {
        set group [expr {[regexp {^(.+)/stage\\\[} $name -> prefix] ? $prefix : ""}]
        if {$previous_group ne "" && $group ne $previous_group} {
            set stages [lsort -dictionary [lsearch -all -inline -glob $order "$previous_group/stage*"]]
            if {$previous_name ne [lindex $stages end]} {
                fail "chain $index leaves synchronizer $previous_group at $previous_name"
                incr chain_faults
            }
        }
        if {$group ne "" && $group ne $previous_group} {
            if {$group in $seen_groups} {
                fail "chain $index enters synchronizer $group twice"
                incr chain_faults
            }
            lappend seen_groups $group
        }
        set previous_group $group
        set previous_name $name
    }
}
set unchained [expr {$scan_flops - [dict size $chained]}]
if {$unchained != 0} {
    fail "$unchained scan flip-flops on no chain"
    incr chain_faults
}
if {$chain_faults == 0} {
    pass "[llength [dict get $chain_targets ports]] chains hold all $scan_flops scan flip-flops, longest $longest"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "CHECK FLOORPLAN FAIL: $failures failures in $odb_file"
    exit 1
}
puts "CHECK FLOORPLAN PASS: $odb_file"
