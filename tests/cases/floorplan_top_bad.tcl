# ============================================================================
# floorplan_top_bad.tcl : placed top with its partition row broken
# ============================================================================
#
# Reads CASE_ODB and writes CASE_OUT with the fourth partition lowered onto
# the core's south edge, the last one moved 5 um east, and the stages of
# one reset synchronizer swapped on their scan chain. The floorplan check
# must fail on it.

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

# Synchronizer stages swapped on the chain, so the first stage leads out
set first  [$block findInst {u_reset_sync/u_apb_reset/stage\[0\]\[0\]$_DFF_P_}]
set second [$block findInst {u_reset_sync/u_apb_reset/stage\[0\]\[1\]$_DFF_P_}]
if {$first eq "NULL" || $second eq "NULL"} {
    error "floorplan_top_bad: no APB reset synchronizer"
}
set before_net [[$first findITerm SI] getNet]
set follower ""
foreach iterm [[[$second findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set follower $iterm
    }
}
if {$follower eq ""} {
    error "floorplan_top_bad: no flop follows the synchronizer on its chain"
}
foreach {iterm net} [list \
        [$second findITerm SI] $before_net \
        [$first findITerm SI]  [[$second findITerm QN] getNet] \
        $follower              [[$first findITerm QN] getNet]] {
    $iterm disconnect
    $iterm connect $net
}

write_db $::env(CASE_OUT)
