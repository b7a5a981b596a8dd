# ============================================================================
# floorplan.tcl : d2d_top partition row, strip and pin placement
# ============================================================================

source $::env(FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
#
# Eight partitions in a row, channels of at most 10 um between them. Link k
# is the one whose phy_rx_data[0] reaches top bit 256 k, so the row follows
# the packing of the top's buses whatever the instances are called.
#
# The row stands a strip of eight cell rows (2.16 um) above the core's south
# edge. Every top port gets a buffer, and the strip keeps the 4,096 PHY port
# buffers straight under the partition pins that they serve. Without it they
# land in the channels or the north strip, up to 120 um from their pins.

set channel_limit [ord::microns_to_dbu 10.0]
set strip_rows    8
set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]
set row_halo      [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

# Partition pins are on the partition's own M5 tracks, so the partitions go
# on the top's M5 track pitch to keep every pin on a top track.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] \
    track_origin track_count track_pitch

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
set links [lsort -integer -index 0 $links]

set link_master [[lindex $links 0 1] getMaster]
set link_width  [$link_master getWidth]
set link_step   [expr {($link_width + $channel_limit) / $track_pitch * $track_pitch}]
set row_width   [expr {7 * $link_step + $link_width}]
set row_west    [expr {([[$block getDieArea] dx] - $row_width) / 2 / $track_pitch * $track_pitch}]
set row_south   [expr {[[$block getCoreArea] yMin] + $strip_rows * $row_height + $row_halo}]

foreach entry $links {
    lassign $entry index inst
    set x [expr {$row_west + $index * $link_step}]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $row_south]] \
        -orientation R0
    $inst setPlacementStatus FIRM
}
puts [format "link row: x %.3f, step %.3f, channel %.3f, y %.3f" [microns $row_west] \
    [microns $link_step] [microns [expr {$link_step - $link_width}]] [microns $row_south]]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The channels carry only wires and repeaters down to the PHY edge, so they
# stay out of global placement.
foreach entry $links {
    lassign $entry index inst
    if {$index == 7} {
        continue
    }
    lassign [macro_box $inst] x0 y0 x1 y1
    set next_west [expr {$x1 + [microns [expr {$link_step - $link_width}]]}]
    create_blockage -soft -region [list $x1 $y0 $next_west $y1]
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
