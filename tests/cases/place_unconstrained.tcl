# ============================================================================
# place_unconstrained.tcl : placed partition with an unconstrained output
# ============================================================================
#
# Reads CASE_ODB and writes CASE_OUT with a new output port on the net of a
# flip-flop, which the constraints give no output delay.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm QN] getNet]
        break
    }
}
set port [odb::dbBTerm_create $net spare_status]
$port setIoType OUTPUT

write_db $::env(CASE_OUT)
