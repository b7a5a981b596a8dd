# ============================================================================
# clock.tcl : SRAM clock pins around clock tree synthesis
# ============================================================================
#
# The tree builder would put every SRAM clock pin on a macro tree of its
# own, which clocks the SRAMs well ahead of their flops. The pins are taken
# off before the tree is built and put back on the leaf net of the nearest
# flop that shared their clock net.

set ::sram_clock_partners {}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_register_clock {net origin_x origin_y} {
    set best ""
    set best_distance inf
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![$iterm isClocked]} {
            continue
        }
        lassign [box_center [$inst getBBox]] x y
        set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $iterm
        }
    }
    return $best
}

proc detach_sram_clocks {} {
    set ::sram_clock_partners {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![$iterm isClocked]} {
                continue
            }
            set partner [nearest_register_clock $net {*}[box_center [$iterm getBBox]]]
            if {$partner eq ""} {
                error "detach_sram_clocks: no register shares [$net getName] with [$inst getName]"
            }
            lappend ::sram_clock_partners [list $iterm $partner]
            $iterm disconnect
        }
    }
    puts "detach_sram_clocks: [llength $::sram_clock_partners] SRAM clock pins detached"
}

# Each SRAM clock pin (25 fF) gets a leaf buffer of its own, so the SRAM is
# clocked at the registers' level. Put straight on a leaf net, four of them
# made one leaf 40 um long at 297 ps of slew (run 012).
#
# The leaf buffers of the SRAMs whose nearest registers hang on one upper
# net get a branch of their own: a copy of that net's driver, at the SRAM
# pins' center and fed from the net above. Fed from the upper net itself,
# six of them stretched it to 57 um, and its registers arrived 55 ps after
# the mean (run 017).

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc buffer_input_net {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    return [$input getNet]
}

# The output net must not share the buffer's name: a netlist that names a
# net and a cell alike fails to read, and the SPEF's pins become ambiguous
# (run 019).
proc clock_copy {block master name x y input_net} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_clk]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    return $output_net
}

proc attach_sram_clocks {} {
    set block [ord::get_db_block]

    set groups {}
    foreach pair $::sram_clock_partners {
        lassign $pair iterm partner
        set leaf_net [$partner getNet]
        set leaf_driver [net_driver $leaf_net]
        set upper_net [expr {$leaf_driver eq "" ? "" : [buffer_input_net $leaf_driver]}]
        if {$upper_net eq ""} {
            $iterm connect $leaf_net
            continue
        }
        dict lappend groups [$upper_net getName] [list $iterm $leaf_driver $upper_net]
    }

    set buffered 0
    set branches 0
    dict for {name members} $groups {
        set upper_net [lindex $members 0 2]
        set upper_driver [net_driver $upper_net]
        set above_net [expr {$upper_driver eq "" ? "" : [buffer_input_net $upper_driver]}]

        set feed $upper_net
        if {$above_net ne ""} {
            set x 0
            set y 0
            foreach member $members {
                lassign [box_center [[lindex $member 0] getBBox]] pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set count [llength $members]
            set feed [clock_copy $block [$upper_driver getMaster] sram_clock_branch_$branches \
                [expr {$x / $count}] [expr {$y / $count}] $above_net]
            incr branches
        }

        foreach member $members {
            lassign $member iterm leaf_driver
            lassign [box_center [$iterm getBBox]] x y
            set sram_net [clock_copy $block [$leaf_driver getMaster] sram_clock_buffer_$buffered $x $y $feed]
            $iterm connect $sram_net
            incr buffered
        }
    }
    global_connect
    puts "attach_sram_clocks: [llength $::sram_clock_partners] SRAM clock pins, $buffered with a leaf buffer of their own, on $branches branches"
}

# ----------------------------------------------------------------------------
# Port register window
# ----------------------------------------------------------------------------
#
# Port budgets count from the mean clock arrival of all registers, so the
# registers on port paths must arrive within a few ps of that mean. The tree
# reaches the free-running port registers well before the gated bulk, so
# their leaf nets get buffers in series, one round at a time, until every
# port register is within the tolerance of the mean. A port register later
# than twice the tolerance moves up the tree a level at a time, and may then
# stay up to twice the tolerance early. A move that makes it later, because
# the upper net slows under the added load, is taken back, and so is one
# that takes a moved register's clock slew over 60 ps on estimated wires:
# moved flops on a 57 um upper net reached 119 ps at TT in run 017.

set ::max_clock_slew 60.0

# Delay buffers are numbered across calls.
set ::port_clock_delays 0

# Worst clock slew at a pin over the corners, in ps
proc clock_pin_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

# Late arrival of the rising clock edge, which every flip-flop here samples
proc late_clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return {}
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Late arrival at every flip-flop's clock pin, macros left out
proc register_clock_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set arrival [late_clock_arrival $pin]
        if {$arrival ne ""} {
            dict set arrivals $pin $arrival
        }
    }
    return $arrivals
}

# Clock pins of the registers that start or end a path at the ports
proc port_register_clock_pins {port_patterns} {
    set pins {}
    set inputs  [get_ports -quiet -filter "direction == input" $port_patterns]
    set outputs [get_ports -quiet -filter "direction == output" $port_patterns]
    set path_options {-path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint}
    if {[llength $inputs] > 0} {
        foreach path [find_timing_paths -from $inputs {*}$path_options] {
            set inst [[get_property $path endpoint] instance]
            foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
                dict set pins $pin 1
            }
        }
    }
    if {[llength $outputs] > 0} {
        foreach path [find_timing_paths -to $outputs {*}$path_options] {
            set start [get_property $path startpoint]
            if {[get_property $start is_register_clock]} {
                dict set pins $start 1
            }
        }
    }
    return [dict keys $pins]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cell pin that drives the clock net of a pin, if a cell drives it
proc clock_driver {pin} {
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
            return $other
        }
    }
    return {}
}

proc input_pin_named {inst name} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return {}
}

# The clock pin of the gate ahead of a register, through buffers only
proc gate_clock_pin {pin} {
    for {set level 0} {$level < 8} {incr level} {
        set driver [clock_driver $pin]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver instance]
        set cell [get_property $inst ref_name]
        if {[string match ICG* $cell]} {
            return [input_pin_named $inst CLK]
        }
        if {![string match BUF* $cell]} {
            return {}
        }
        set pin [input_pin_named $inst A]
    }
    return {}
}

# The net one level up: the input net of the buffer that drives the pin's
# net. A net that a port or a clock gate drives has no level above it here.
proc upper_clock_net {pin} {
    set driver [clock_driver $pin]
    if {$driver eq "" || ![string match BUF* [get_property [$driver instance] ref_name]]} {
        return {}
    }
    set input [input_pin_named [$driver instance] A]
    if {[clock_driver $input] eq ""} {
        return {}
    }
    return [get_nets -of_objects $input]
}

proc move_clock_pin {pin net} {
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $net $pin
}

proc worst_arrival {arrivals pins} {
    set worst -1e9
    foreach pin $pins {
        set worst [expr {max($worst, [dict get $arrivals $pin])}]
    }
    return $worst
}

# Offset of every register's clock arrival from the mean, in ps, at each
# corner, midway between early and late, as sign-off measures it. The
# measure comes with the constraints' helper, which the stage's saved
# constraints do not source.
if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
}

proc corner_clock_offsets {{clock ""}} {
    if {$clock eq ""} {
        set clock [sta::get_name [lindex [all_clocks] 0]]
    }
    lassign [::clock_arrival::measure $clock] name pins means
    set offsets {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict set offsets $pin $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
    }
    return $offsets
}

proc balance_port_registers {port_patterns buffer_cell tolerance {rounds 10} {target 0.0}} {
    set port_pins [port_register_clock_pins $port_patterns]
    puts "balance_port_registers: [llength $port_pins] port register clock pins"
    set inserted 0

    # A late register moves up itself, or by its clock gate when a gate
    # stands ahead of it. Each moved pin keeps its earlier nets, the worst
    # arrival of its late registers before each move, and those registers.
    set moves {}
    set moved_registers {}
    set last_moved {}
    set settled {}

    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [register_clock_arrivals]

        # A move that made its registers later is taken back for good.
        set reverted 0
        foreach mover $last_moved {
            lassign [lindex [dict get $moves $mover] end] old_net old_worst registers
            set slew 0.0
            foreach register $registers {
                set slew [expr {max($slew, [clock_pin_slew $register])}]
            }
            if {[worst_arrival $arrivals $registers] > $old_worst || $slew > $::max_clock_slew} {
                move_clock_pin $mover $old_net
                dict set settled $mover 1
                incr reverted
            }
        }
        set last_moved {}
        if {$reverted > 0} {
            puts "balance_port_registers: round $round, $reverted moves taken back"
            continue
        }

        # Each register is judged at every corner against that corner's
        # mean, because a buffer chain and a gated branch scale differently
        # from SS to FF.
        set offsets [corner_clock_offsets]
        set early {}
        set late {}
        set earliest 0.0
        set latest 0.0
        foreach pin $port_pins {
            set pin_offsets [lmap offset [dict values [dict get $offsets $pin]] {expr {$offset - $target}}]
            set low [tcl::mathfunc::min {*}$pin_offsets]
            set high [tcl::mathfunc::max {*}$pin_offsets]
            set earliest [expr {min($earliest, $low)}]
            set latest [expr {max($latest, $high)}]
            set early_limit [expr {[dict exists $moved_registers $pin] ? 2 * $tolerance : $tolerance}]
            if {$low < -$early_limit && $high < $tolerance} {
                set iterm [lindex [sta::sta_to_db_pin $pin] 0]
                dict lappend early [[$iterm getNet] getName] [list $iterm $pin]
            } elseif {$high > 2 * $tolerance} {
                set gate [gate_clock_pin $pin]
                dict lappend late [expr {$gate ne "" ? $gate : $pin}] $pin
            }
        }
        puts [format "balance_port_registers: round %d, port registers %.1f to %.1f ps from %.1f ps after the mean at any corner, %d nets early, %d pins late" \
            $round $earliest $latest $target [dict size $early] [dict size $late]]

        # One level a round, three at most for each pin
        dict for {mover registers} $late {
            set levels [expr {[dict exists $moves $mover] ? [llength [dict get $moves $mover]] : 0}]
            if {[dict exists $settled $mover] || $levels >= 3} {
                continue
            }
            set upper [upper_clock_net $mover]
            if {$upper eq ""} {
                continue
            }
            dict lappend moves $mover [list [get_nets -of_objects $mover] \
                [worst_arrival $arrivals $registers] $registers]
            move_clock_pin $mover $upper
            foreach pin $registers {
                dict set moved_registers $pin 1
            }
            lappend last_moved $mover
        }
        if {[llength $last_moved] > 0} {
            continue
        }
        if {[dict size $early] == 0} {
            break
        }

        dict for {net_name sinks} $early {
            set x 0
            set y 0
            set loads {}
            foreach sink $sinks {
                lassign $sink iterm pin
                lassign [pin_center $iterm] px py
                incr x $px
                incr y $py
                lappend loads $pin
            }
            set count [llength $sinks]
            set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
            insert_buffer -buffer_cell $buffer_cell -net [sta::find_net $net_name] -load_pins $loads \
                -location $location -buffer_name port_clock_delay_$::port_clock_delays \
                -net_name port_clock_$::port_clock_delays
            incr inserted
            incr ::port_clock_delays
        }
    }
    puts "balance_port_registers: $inserted buffers inserted"
}

# ----------------------------------------------------------------------------
# PHY input registers ahead of the mean
# ----------------------------------------------------------------------------
#
# A PHY input has 231 ps between its latest and earliest budget, and it is
# met only with data delay that grows about three times from FF to SS.
# Each ps that the input registers are clocked ahead of the mean takes a ps
# off the hold repair at FF, which is about 3 ps of buffer delay at SS, and
# costs 1 to 2 ps of setup at SS. So the registers of each module instance
# get a leaf buffer of their own, fed from the net two levels above their
# leaf, which clocks them a tree level early. balance_port_registers then
# trims them to its target.

proc advance_port_registers {port_patterns master} {
    set block [ord::get_db_block]

    set groups {}
    foreach pin [port_register_clock_pins $port_patterns] {
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        set name [[$iterm getInst] getName]
        dict lappend groups [string range $name 0 [string last / $name]] $iterm
    }

    set leaves {}
    set count 0
    dict for {owner iterms} $groups {
        set leaf_net [[lindex $iterms 0] getNet]
        set feed ""
        set leaf_driver [net_driver $leaf_net]
        if {$leaf_driver ne ""} {
            set upper_net [buffer_input_net $leaf_driver]
            set upper_driver [expr {$upper_net eq "" ? "" : [net_driver $upper_net]}]
            if {$upper_driver ne ""} {
                set feed [buffer_input_net $upper_driver]
            }
        }
        if {$feed eq ""} {
            error "advance_port_registers: no net two levels above [$leaf_net getName] for $owner"
        }

        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [box_center [$iterm getBBox]] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set size [llength $iterms]
        set net [clock_copy $block [[ord::get_db] findMaster $master] port_clock_advance_$count \
            [expr {$x / $size}] [expr {$y / $size}] $feed]
        foreach iterm $iterms {
            dict set leaves [[$iterm getNet] getName] 1
            $iterm disconnect
            $iterm connect $net
        }
        incr count
    }

    # Leaf buffers left without a load
    set removed 0
    foreach name [dict keys $leaves] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        odb::dbInst_destroy [net_driver $net]
        odb::dbNet_destroy $net
        incr removed
    }
    global_connect
    puts "advance_port_registers: [dict size $groups] groups of port registers on leaf buffers of their own, $removed emptied leaf buffers removed"
}
