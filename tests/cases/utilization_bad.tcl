# ============================================================================
# utilization_bad.tcl : placed partition brought to a given utilization
# ============================================================================
#
# Reads CASE_ODB and writes CASE_OUT at CASE_PCT percent utilization of the
# core, by removing standard cells or adding unplaced buffers. The
# floorplan check must fail on 50% and on 55% after the late change.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set wanted $::env(CASE_PCT)

proc area_of {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [area_of [$inst getMaster]]}]
    }
}
set target_area [expr {$wanted / 100.0 * $core_area}]

# Lower: remove standard cells until the area is reached
foreach inst [$block getInsts] {
    if {$cell_area <= $target_area} {
        break
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area - [area_of $master]}]
    odb::dbInst_destroy $inst
}

# Higher: add unplaced buffers until the area is reached
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
while {$cell_area < $target_area - [area_of $buffer]} {
    odb::dbInst_create $block $buffer utilization_case_$added
    set cell_area [expr {$cell_area + [area_of $buffer]}]
    incr added
}

puts [format "utilization_bad: %.1f%% of %.0f um2" [expr {100.0 * $cell_area / $core_area}] $core_area]
write_db $::env(CASE_OUT)
