# ============================================================================
# place_macros.tcl : placed partition with illegal macros
# ============================================================================
#
# Reads CASE_ODB and writes CASE_OUT with five of the eight macros broken:
# one turned, one outside the core, one on another, one off its tracks and
# one unplaced.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend names [$inst getName]
    }
}
lassign [lmap name [lsort $names] {$block findInst $name}] turned outside stacked shifted unplaced

$turned setPlacementStatus PLACED
$turned setOrient R90

$outside setPlacementStatus PLACED
$outside setLocation -2000 [[$outside getBBox] yMin]

$stacked setPlacementStatus PLACED
$stacked setLocation [[$shifted getBBox] xMin] [[$shifted getBBox] yMin]

$shifted setPlacementStatus PLACED
$shifted setLocation [[$shifted getBBox] xMin] [expr {[[$shifted getBBox] yMin] + 24}]

$unplaced setPlacementStatus NONE

write_db $::env(CASE_OUT)
