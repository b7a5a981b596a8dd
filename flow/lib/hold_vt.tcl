# ============================================================================
# hold_vt.tcl : last hold and setup misses mended by Vt
# ============================================================================
#
# Hold repair adds whole buffers, and on the PHY inputs one more BUFx2 costs
# more setup at SS than those paths keep (run 025). The last misses are
# mended by a slower Vt of a buffer on the path, which moves it by about a
# ps at FF. Sign-off times each corner in a session of its own, against a
# reference register at that corner's mean, and a session with both corners
# loaded read these paths 5 ps worse, so each corner is timed here in the
# same way, in a session of its own on an extracted copy.

set block [ord::get_db_block]
set hold_margin  $::env(HOLD_VT_HOLD_MARGIN)
set setup_guard  $::env(HOLD_VT_SETUP_GUARD)
set ::hold_vt_copy $::env(OBJECTS_DIR)/hold_vt.odb
set ::hold_vt_spef $::env(OBJECTS_DIR)/hold_vt.spef

proc run_session {commands} {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        << [join $commands \n] >@ stdout 2>@ stderr
}

# Slack of every register input at one corner, as sign-off's session
# reads it: that corner's libraries, the mode's constraints without the
# flow's reference offsets and PHY hold margin, clocks propagated
proc register_slacks {corner role libraries path_delay} {
    set file $::env(OBJECTS_DIR)/hold_vt_$corner.txt
    file delete $file
    set commands [list "cd $::env(HOLD_VT_ROOT)" "suppress_message STA 1212"]
    foreach library $libraries {
        lappend commands "read_liberty $library"
    }
    lappend commands \
        "read_db $::hold_vt_copy" \
        "read_spef $::hold_vt_spef" \
        "unset -nocomplain ::env(FLOW_REFERENCE_OFFSETS) ::env(PHY_HOLD_MARGIN)" \
        "set ::env(SIGNOFF_CORNER) $corner" \
        "set ::env(SIGNOFF_ROLE) $role" \
        "set ::env(SIGNOFF_MODE) func" \
        "set ::clock_tree_built 1" \
        "source $::env(HOLD_VT_SDC)" \
        "set_propagated_clock \[all_clocks\]" \
        "set out \[open $file w\]" \
        "foreach pin \[all_registers -edge_triggered -data_pins\] {" \
        "    set iterm \[lindex \[sta::sta_to_db_pin \$pin\] 0\]" \
        "    puts \$out \[join \[list \[\[\$iterm getInst\] getName\] \[\[\$iterm getMTerm\] getName\] \[get_property \$pin slack_$path_delay\]\] \\t\]" \
        "}" \
        "close \$out"
    run_session $commands
    if {![file exists $file]} {
        error "no slacks written at $corner"
    }
    set slacks {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        lassign [split $line \t] inst pin slack
        if {[string is double -strict $slack]} {
            dict set slacks [list $inst $pin] $slack
        }
    }
    close $input
    return $slacks
}

# ----------------------------------------------------------------------------
# Extracted copy, timed at FF and SS
# ----------------------------------------------------------------------------

file delete $::hold_vt_spef
write_db $::hold_vt_copy
run_session [list \
    "read_db $::hold_vt_copy" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $::hold_vt_spef"]
if {![file exists $::hold_vt_spef]} {
    error "no parasitics extracted into $::hold_vt_spef"
}

set hold  [register_slacks FF fast $::env(FAST_LIB_FILES) min]
set setup [register_slacks SS slow $::env(SLOW_LIB_FILES) max]

# ----------------------------------------------------------------------------
# Slower Vt on the failing paths
# ----------------------------------------------------------------------------
#
# The buffer nearest the register that drives it alone and has a faster Vt
# than R takes R, where the path keeps the guard of setup at SS.

set db [ord::get_db]
set swapped 0
set left {}
dict for {pin slack} $hold {
    if {$slack >= $hold_margin} {
        continue
    }
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "register $inst_name is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    set setup_slack [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : -1e9}]
    set done 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && !$done && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[llength [$net getITerms]] == 2 && $setup_slack >= $setup_guard \
                && [regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
            $driver swapMaster [$db findMaster ${base}_ASAP7_75t_R]
            puts [format "hold_vt: %s %s to R, hold %.2f ps at FF, setup %.2f ps at SS" \
                [$driver getName] $master $slack $setup_slack]
            incr swapped
            set done 1
        }
        set net [[$driver findITerm A] getNet]
    }
    if {!$done} {
        lappend left $pin
    }
}
puts "hold_vt: $swapped buffers to a slower Vt, [llength $left] register inputs below $hold_margin ps at FF left as they were"
foreach pin $left {
    puts "hold_vt: left [join $pin /], hold [dict get $hold $pin] ps at FF"
}

# ----------------------------------------------------------------------------
# Faster Vt on the last setup misses
# ----------------------------------------------------------------------------
#
# The PHY inputs run through a chain of hold buffers, and a few of them can
# miss setup at SS by a few ps. A buffer on such a path that drives it alone
# takes L for R, where the register keeps 4 ps of hold at FF. Each round
# swaps one buffer a path and times both corners again.

set setup_margin 1
set hold_guard   4
for {set round 1} {$round <= 4} {incr round} {
    write_db $::hold_vt_copy
    set hold  [register_slacks FF fast $::env(FAST_LIB_FILES) min]
    set setup [register_slacks SS slow $::env(SLOW_LIB_FILES) max]
    set swapped 0
    set left {}
    dict for {pin slack} $setup {
        if {$slack >= $setup_margin} {
            continue
        }
        lassign $pin inst_name pin_name
        set hold_slack [expr {[dict exists $hold $pin] ? [dict get $hold $pin] : -1e9}]
        set done 0
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        for {set depth 0} {$depth < 8 && !$done && $hold_slack >= $hold_guard && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[llength [$net getITerms]] == 2 && [regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
                $driver swapMaster [$db findMaster ${base}_ASAP7_75t_L]
                puts [format "setup_vt: round %d, %s %s to L, setup %.2f ps at SS, hold %.2f ps at FF" \
                    $round [$driver getName] $master $slack $hold_slack]
                incr swapped
                set done 1
            }
            set net [[$driver findITerm A] getNet]
        }
        if {!$done} {
            lappend left [list $pin $slack $hold_slack]
        }
    }
    puts "setup_vt: round $round, $swapped buffers to a faster Vt, [llength $left] register inputs below $setup_margin ps at SS left"
    if {$swapped == 0} {
        foreach entry $left {
            lassign $entry pin slack hold_slack
            puts [format "setup_vt: left %s, setup %.2f ps at SS, hold %.2f ps at FF" [join $pin /] $slack $hold_slack]
        }
        break
    }
}
file delete $::hold_vt_copy $::hold_vt_spef
