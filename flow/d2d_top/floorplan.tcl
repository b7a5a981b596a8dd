# ============================================================================
# floorplan.tcl : d2d_top partition row, strip and pin placement
# ============================================================================

source $::env(FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
#
# Eight partitions in a row, flush with the south edge, 10 um apart. Link k
# is the one whose phy_rx_data[0] reaches top bit 256 k, so the row follows
# the packing of the top's buses whatever the instances are called.

set edge_margin 2.0
set channel     10.0

proc link_index {inst} {
    set net [[$inst findITerm {phy_rx_data[0]}] getNet]
    foreach bterm [$net getBTerms] {
        if {[regexp {^phy_rx_data\[(\d+)\]$} [$bterm getName] -> bit]} {
            return [expr {$bit / 256}]
        }
    }
    error "[$inst getName] reaches no top PHY pin"
}

set links {}
foreach inst [macros_of d2d_link] {
    lappend links [list [link_index $inst] $inst]
}
if {[llength $links] != 8} {
    error "expected eight link partitions, found [llength $links]"
}

foreach entry [lsort -integer -index 0 $links] {
    lassign $entry index inst
    lassign [macro_size $inst] link_width link_height
    set x [expr {$edge_margin + $index * ($link_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x 0.0] -orientation R0
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The channels carry only wires and repeaters down to the PHY edge, so they
# stay out of global placement.
foreach entry [lsort -integer -index 0 $links] {
    lassign $entry index inst
    if {$index == 7} {
        continue
    }
    lassign [macro_box $inst] x0 y0 x1 y1
    create_blockage -soft -region [list $x1 0.0 [expr {$x1 + $channel}] $y1]
}

# ----------------------------------------------------------------------------
# Pins over the partitions
# ----------------------------------------------------------------------------
#
# A top port that reaches exactly one partition pin, and nothing else, is
# placed on the die edge straight below or above that pin: PHY on the south
# edge, AXI and the partition's scan chains on the north edge.

set placed_over {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set iterm [lindex $iterms 0]
    if {[[[$iterm getInst] getMaster] getName] ne "d2d_link"} {
        continue
    }
    set name [$bterm getName]
    set side [expr {[string match phy_* $name] ? "south" : "north"}]
    set box [$iterm getBBox]
    edge_pin $name M5 $side [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend placed_over $name
}

# ----------------------------------------------------------------------------
# Clocks, resets, APB and the top's own scan chains
# ----------------------------------------------------------------------------
#
# These gather at the center of the north edge on M7, above the partition
# pins on M5, with the core clock in the middle.

set die_center [expr {[microns [[$block getDieArea] xMax]] / 2.0}]
set central {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni $placed_over && $name ne "clk"} {
        lappend central $name
    }
}
set central [lsort -dictionary $central]
set half [expr {[llength $central] / 2}]

edge_pin clk M7 north $die_center
pin_row [lrange $central 0 [expr {$half - 1}]] M7 north [expr {$die_center - 40.0}] [expr {$die_center - 1.0}]
pin_row [lrange $central $half end] M7 north [expr {$die_center + 1.0}] [expr {$die_center + 40.0}]
