# ============================================================================
# floorplan_top_bad.tcl : placed top with its partition row broken
# ============================================================================
#
# Reads CASE_ODB and writes CASE_OUT with the fourth partition lowered onto
# the core's south edge and the last one moved 5 um east. The floorplan
# check must fail on it.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set links {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "d2d_link"} {
        lappend links [list [[$inst getBBox] xMin] $inst]
    }
}
set links [lsort -integer -index 0 $links]

set lowered [lindex $links 3 1]
$lowered setPlacementStatus PLACED
$lowered setLocation [[$lowered getBBox] xMin] [[$block getCoreArea] yMin]

set moved [lindex $links 7 1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$moved getBBox] xMin] + 5000}] [[$moved getBBox] yMin]

write_db $::env(CASE_OUT)
