# ============================================================================
# eco_spread.tcl : added cells spread out of the crowded kept area
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set_thread_count $::env(NUM_CORES)
set report [open $::env(REPORTS_DIR)/eco_spread.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_db $::env(ECO_SPREAD_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_ODB)
set frozen_block [[$frozen_db getChip] getBlock]

# Cell area of the added and frozen cells in 10 um squares
proc crowded_squares {label} {
    set area [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {int([$box xMin] / $::dbu / 10) * 10}]
        set y [expr {int([$box yMin] / $::dbu / 10) * 10}]
        dict incr area "$x $y" [expr {[$box getDX] * [$box getDY]}]
    }
    set squares {}
    dict for {square value} $area {
        lappend squares [list $square [expr {$value / double($::dbu * $::dbu)}]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $squares] 0 4] {
        lassign $entry square value
        note [format "%-8s square at (%s) um holds %.1f um2 of cells" $label [join $square ", "] $value]
    }
}
crowded_squares before

# ----------------------------------------------------------------------------
# Legalization with padding
# ----------------------------------------------------------------------------

# The patch placed the decoder's 1,300 cells in the kept area beside the W
# macros' pins, and with the repair's cells two 10 um squares there hold
# 77 and 82 um2 of cells, where the square west of them holds 11. The
# second routes of runs 032 to 034 spent their last iterations in those
# squares. Every added cell is therefore legalized again with two sites of
# padding on each side, and frozen cells stay locked.
set padded {}
set locked {}
set places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[$frozen_block findInst [$inst getName]] ne "NULL"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend padded [sta::find_instance [$inst getName]]
        dict set places [$inst getName] [$inst getLocation]
    }
}
set_placement_padding -instances $padded -left 2 -right 2
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set distance 0.0
dict for {name place} $places {
    lassign $place x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1} {
        incr moved
        set distance [expr {$distance + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
}
note [format "spread: %d of %d added cells moved, %.2f um on average" $moved [dict size $places] \
    [expr {$moved > 0 ? $distance / $moved : 0}]]
crowded_squares after

write_db $::env(RESULTS_DIR)/6_eco_spread.odb
close $report
