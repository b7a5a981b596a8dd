# ============================================================================
# place_supply.tcl : placed partition with open supply pins
# ============================================================================
#
# Reads CASE_ODB and writes CASE_OUT with the VDD pin of the replay buffer
# and the VSS pin of one flip-flop taken off their nets.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        [$inst findITerm VDD] disconnect
    }
    if {![info exists flop] && [string match SDFH* $master]} {
        set flop $inst
        [$inst findITerm VSS] disconnect
    }
}

write_db $::env(CASE_OUT)
