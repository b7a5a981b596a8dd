# ============================================================================
# floorplan_bad.tcl : placed link partition broken against its floorplan
# ============================================================================
#
# Reads the placed database named by CASE_ODB and writes CASE_OUT with the
# replay buffer turned to R90, the clock pin moved off the center, two PHY
# pins of lane 0 swapped and one scan chain cut. The floorplan check must
# fail on it.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Replay buffer turned
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
    }
}

# Clock pin off the center
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
foreach box [$clock_pin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set y [$box yMin]
}
odb::dbBox_destroy [lindex [$clock_pin getBoxes] 0]
odb::dbBox_create $clock_pin $layer 40000 $y [expr {40000 + $width}] [expr {$y + $height}]

# Lane order broken
set first [lindex [[$block findBTerm {phy_rx_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {phy_tx_data[15]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_x [$first_box xMin]
set second_x [$second_box xMin]
foreach {pin box from to} [list $first $first_box $first_x $second_x $second $second_box $second_x $first_x] {
    set layer [$box getTechLayer]
    set dx [$box getDX]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $to $y0 [expr {$to + $dx}] $y1
}

# Scan chain cut: one scan flop takes its own output
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect [[$inst findITerm QN] getNet]
        break
    }
}

write_db $::env(CASE_OUT)
