# ============================================================================
# layout_dump.tcl : dump die, blockages, cells and pins for a picture
# ============================================================================

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_TXT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]"
}

# Cells are grouped by their first level of hierarchy.
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set group macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set group tap
    } else {
        set group [lindex [split [$inst getName] /] 0]
    }
    puts $out "inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
