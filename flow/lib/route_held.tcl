# ============================================================================
# route_held.tcl : route unrouted nets with every other wire held
# ============================================================================
#
# The detailed router rips up every net of a database in its first
# iteration, so an ECO would cost a whole route. Here the nets that keep
# their wires are made special for the session, with their shapes as
# special wires, and the router treats them as fixed. It reads a DEF,
# because it crashed on the same nets from the database. Only the routing
# of the other nets is used, spliced into the ECO's DEF afterwards.

source $::env(SCRIPTS_DIR)/util.tcl

set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(HELD_ROUTE_INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# Segments keep their drawn boxes, and vias their origins, so that widths,
# extensions and patches stay exactly as routed.
proc hold_wire {net} {
    set wire  [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set step  [odb::new_dbWirePathShape]
    set count 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [odb::dbWirePathShape_shape_get $step]
            set point [odb::dbWirePathShape_point_get $step]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr count
        }
    }
    odb::delete_dbWirePathItr $paths
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

# Nets to route: those without wires
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}
if {[llength $open] == 0} {
    error "no net to route"
}

# New and moved cells (HELD_ROUTE_CELLS, a file of names), or else every
# cell on those nets, with room around them for pin access. Held wires that
# ran over the empty rows where new cells now stand would leave their pins
# no access, so a frozen net with a wire or via on the lower layers (M4 and
# below) inside that room is routed again too. Clock nets are always held:
# routed again, one branch of the top's tree took 72 fF in place of 29 fF
# and its leaves came 40 ps late (run 031).
set dbu     [$block getDbUnitsPerMicron]
set margin  [expr {round(0.3 * $dbu)}]
set tile    [expr {2 * $dbu}]
set release_level 4
set rooms   [dict create]
set cells   [dict create]
if {[info exists ::env(HELD_ROUTE_CELLS)]} {
    set listing [open $::env(HELD_ROUTE_CELLS)]
    foreach name [split [string trim [read $listing]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "held route: cell $name of $::env(HELD_ROUTE_CELLS) is not in the DEF"
        }
        dict set cells $name $inst
    }
    close $listing
} else {
    foreach name $open {
        foreach iterm [[$block findNet $name] getITerms] {
            dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
dict for {name inst} $cells {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
        for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
            dict lappend rooms $tx,$ty [list $x1 $y1 $x2 $y2]
        }
    }
}

proc in_room {box} {
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    for {set tx [expr {$x1 / $::tile}]} {$tx <= $x2 / $::tile} {incr tx} {
        for {set ty [expr {$y1 / $::tile}]} {$ty <= $y2 / $::tile} {incr ty} {
            if {![dict exists $::rooms $tx,$ty]} {
                continue
            }
            foreach room [dict get $::rooms $tx,$ty] {
                lassign $room rx1 ry1 rx2 ry2
                if {$x1 < $rx2 && $rx1 < $x2 && $y1 < $ry2 && $ry1 < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc crosses_room {wire} {
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set step  [odb::new_dbWirePathShape]
    set found 0
    $paths begin $wire
    while {!$found && [$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [odb::dbWirePathShape_shape_get $step]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level <= $::release_level && [in_room [$shape getBox]]} {
                set found 1
                break
            }
        }
    }
    odb::delete_dbWirePathItr $paths
    return $found
}

set held     0
set shapes   0
set released 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    if {[$net getSigType] ne "CLOCK" && [crosses_room [$net getWire]]} {
        odb::dbWire_destroy [$net getWire]
        lappend open [$net getName]
        incr released
        continue
    }
    incr shapes [hold_wire $net]
    incr held
}
puts "route held: $held nets held with $shapes shapes, $released released near [dict size $cells] cells,\
    [llength $open] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_held.rpt -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/held_route_drc.rpt -drc_report_iter_step 8 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

set violations [drt::detailed_route_num_drvs]
puts "route held: $violations violations after detailed routing"
set unrouted {}
foreach name $open {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "held route left [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

# Diodes would be new cells, which the splice does not carry, so antenna
# violations are reported here and judged by sign-off.
check_antennas -report_file $::env(REPORTS_DIR)/held_route_antennas.log

# The routed nets go out with their names, for the splice. A route with
# violations is written too, so that sign-off can judge it, and the step
# then fails.
set names [open $::env(HELD_ROUTE_NETS) w]
puts $names [join $open \n]
close $names
write_def $::env(HELD_ROUTE_OUTPUT)
if {$violations > 0} {
    error "held route left $violations violations"
}
