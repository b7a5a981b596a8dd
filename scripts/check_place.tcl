# ============================================================================
# check_place.tcl : placed design against constraints, macros and supplies
# ============================================================================
#
# Runs in the flow's environment, with CHECK_ODB and CHECK_SDC set. Any
# failure, or an error on the way, ends it with exit code 1.

set odb_file $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

proc examples {objects} {
    set shown [lrange $objects 0 4]
    if {[llength $objects] > 5} {
        lappend shown "and [expr {[llength $objects] - 5}] more"
    }
    return [join $shown ", "]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {[catch {source_constraints $sdc_file} message]} {
    fail "constraints $sdc_file: $message"
} else {
    pass "constraints $sdc_file read, every name matched"
}

# no input delay, no output delay, multiple clocks, no clock, unconstrained
# endpoints, loops, generated clocks
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
    fail "[lindex $problem 0] [examples [lrange $problem 1 end]]"
}
if {[llength $problems] == 0} {
    pass "check_setup clean: every endpoint constrained, every register clocked"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A signal pin is on its layer's grid when its center lies on a routing
# track across the layer's direction.
proc pins_off_track {inst} {
    set block [ord::get_db_block]
    set off 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            incr off
            continue
        }
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [$grid getGridPatternY 0] origin count step
            set center [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            lassign [$grid getGridPatternX 0] origin count step
            set center [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {($center - $origin) % $step != 0} {
            incr off
        }
    }
    return $off
}

set core_box [box_of [$block getCoreArea]]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set placed {}
set failures_before $failures
foreach inst $macros {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is not placed ($status)"
        continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail "macro $name is placed $orient, allowed are R0 and MY"
    }
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        fail [format "macro %s at (%.3f %.3f) lies outside the core" $name [microns $x0] [microns $y0]]
    }
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    set off_track [pins_off_track $inst]
    if {$off_track > 0} {
        fail "macro $name is off grid, $off_track signal pins off their tracks"
    }
    foreach other $placed {
        if {[overlaps $box [lindex $other 1]]} {
            fail "macro $name overlaps [lindex $other 0]"
        }
    }
    lappend placed [list $name $box]
}
if {$failures == $failures_before} {
    pass "[llength $macros] macros placed in the core, in R0 or MY, on grid, apart"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
    }
}
if {[llength $supply_nets] == 0} {
    fail "no supply nets"
}

# Every supply pin of a cell or macro is on a net of its own kind.
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] == 0} {
    pass "every cell and macro supply pin is on a supply net"
} else {
    fail "[llength $open_pins] supply pins unconnected: [examples $open_pins]"
}

foreach net $supply_nets {
    set name [$net getName]
    if {[catch {check_power_grid -net $name} result]} {
        fail "power grid of $name: $result"
    } elseif {$result != 1} {
        fail "power grid of $name is not connected"
    } else {
        pass "power grid of $name connected"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "CHECK PLACE FAIL: $failures failures in $odb_file"
    exit 1
}
puts "CHECK PLACE PASS: $odb_file"
