# ============================================================================
# scan_broken.tcl : partition with two broken scan chains
# ============================================================================
#
# Reads CASE_ODB and CASE_CHAINS and writes CASE_OUT, in which chain 2 skips
# its 101st flop and the 301st flop of chain 7 takes its SI from chain 8.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Flop names by chain
set chains [dict create]
set channel [open $::env(CASE_CHAINS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} {
        dict set chains $index {}
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $index [string trim $line]
    }
}
close $channel

proc flop {chains index position} {
    set inst [[ord::get_db_block] findInst [lindex [dict get $chains $index] $position]]
    if {$inst eq "NULL"} {
        error "scan_broken: no flop $position on chain $index"
    }
    return $inst
}

# Skipped flop
set skipped [flop $chains 2 100]
set next [[flop $chains 2 101] findITerm SI]
$next disconnect
$next connect [[$skipped findITerm SI] getNet]

# SI from another chain
set wrong [[flop $chains 8 300] findITerm QN]
set victim [[flop $chains 7 300] findITerm SI]
$victim disconnect
$victim connect [$wrong getNet]

write_db $::env(CASE_OUT)
