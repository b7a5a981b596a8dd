# ============================================================================
# scan_check.tcl : netlist and scan flop list for the scan check
# ============================================================================

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_VERILOG)

# Masters and scan flops
set masters [dict create]
set channel [open $::env(SCAN_CELLS) w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical} {
        continue
    }
    dict incr masters $master
    if {[string match SDF* $master]} {
        puts $channel "flop [$inst getName]"
    }
}
dict for {master count} $masters {
    puts $channel "master $master $count"
}
close $channel
