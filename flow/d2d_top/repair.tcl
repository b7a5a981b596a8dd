# ============================================================================
# repair.tcl : top repair after detailed routing
# ============================================================================

# Margins in ps, and in percent of the limit for slew and capacitance. The
# flow reads hold at FF with both corners loaded, a few ps below sign-off's
# one-corner reading, so a small hold margin is enough.
set ::env(REPAIR_HOLD_MARGIN)  4
set ::env(REPAIR_SETUP_MARGIN) 5
set ::env(REPAIR_SLEW_MARGIN)  5
set ::env(REPAIR_BLOCKS)       d2d_link

source $::env(FLOW_LIB)/repair_routed.tcl

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Both halves of the partition trunk have the same buffers, but their routed
# wires differ, and links 0 to 3 were clocked about 11 ps after links 4 to 7
# at SS (run 031). In flat timing that cost link 7 its PHY input setup and
# link 2 its PHY input hold. Each chain of the trunk that feeds more than
# one partition gives its first buffers another Vt, which needs no routing,
# and the counts are those that bring the eight pins closest together at SS
# and FF with their mean kept.
source /opt/signoff/sdc.tcl
set trunk_report [open $::env(REPORTS_DIR)/trunk_vt.rpt w]
proc trunk_note {text} {
    puts $text
    puts $::trunk_report $text
    flush $::trunk_report
}

set link_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "d2d_link"} {
        set pin [sta::find_pin [$inst getName]/clk]
        if {$pin eq "NULL"} {
            error "no clock pin found on [$inst getName]"
        }
        lappend link_pins $pin
    }
}

proc trunk_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# Chains of buffers between the trunk's forks, each with its original Vt
set chains {}
set forks [list [[[$block findInst link_clock_root_buffer] findITerm Y] getNet]]
while {[llength $forks]} {
    set forks [lassign $forks fork]
    foreach head [trunk_loads $fork] {
        if {![string match BUF* [[$head getMaster] getName]]} {
            continue
        }
        set chain {}
        set inst $head
        while {1} {
            lappend chain $inst
            set loads [trunk_loads [[$inst findITerm Y] getNet]]
            if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
                break
            }
            set inst [lindex $loads 0]
        }
        set end_loads [trunk_loads [[$inst findITerm Y] getNet]]
        if {[llength $end_loads] > 1} {
            lappend chains [list $chain [[$head getMaster] getName]]
            lappend forks [[$inst findITerm Y] getNet]
        }
    }
}
trunk_note "trunk: [llength $chains] chains that feed more than one partition"

proc link_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin $::link_pins {
        dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk] {
            dict lappend arrivals $corner [expr {$time * 1e12}]
        }
    }
    return $arrivals
}

proc spread_and_mean {arrivals} {
    set result {}
    dict for {corner times} $arrivals {
        dict set result $corner [list [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    return $result
}

# Option n gives the first n buffers of a chain R, and -n gives them SLVT.
proc set_chain {index option} {
    lassign [lindex $::chains $index] chain master
    regexp {^(.*)_ASAP7_75t_\w+$} $master -> base
    set db [ord::get_db]
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set name $master
        if {$position < abs($option)} {
            set name ${base}_ASAP7_75t_[expr {$option < 0 ? "SL" : "R"}]
        }
        set inst [lindex $chain $position]
        if {[[$inst getMaster] getName] ne $name} {
            $inst swapMaster [$db findMaster $name]
        }
    }
}

set start [spread_and_mean [link_arrivals]]
proc trunk_score {} {
    set score 0.0
    dict for {corner figures} [spread_and_mean [link_arrivals]] {
        lassign $figures spread mean
        set shift [expr {abs($mean - [lindex [dict get $::start $corner] 1])}]
        set score [expr {max($score, $spread + $shift)}]
    }
    return $score
}

dict for {corner figures} $start {
    trunk_note [format "trunk: before  %-5s spread %5.1f ps  mean %6.1f ps" $corner {*}$figures]
}
set options [lrepeat [llength $chains] 0]
set best [trunk_score]
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set length [llength [lindex $chains $index 0]]
        set kept [lindex $options $index]
        for {set option -$length} {$option <= $length} {incr option} {
            set_chain $index $option
            set score [trunk_score]
            if {$score < $best - 0.05} {
                set best $score
                set kept $option
                set changed 1
            }
        }
        set_chain $index $kept
        lset options $index $kept
    }
    if {!$changed} {
        break
    }
}
for {set index 0} {$index < [llength $chains]} {incr index} {
    trunk_note [format "trunk: chain from %s, %d buffers, option %d" \
        [[lindex $chains $index 0 0] getName] [llength [lindex $chains $index 0]] [lindex $options $index]]
}
dict for {corner figures} [spread_and_mean [link_arrivals]] {
    trunk_note [format "trunk: after   %-5s spread %5.1f ps  mean %6.1f ps" $corner {*}$figures]
}
close $trunk_report
write_db $::env(RESULTS_DIR)/6_repaired_routed.odb
