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

proc attach_sram_clocks {} {
    foreach pair $::sram_clock_partners {
        lassign $pair iterm partner
        $iterm connect [$partner getNet]
    }
    puts "attach_sram_clocks: [llength $::sram_clock_partners] SRAM clock pins on register leaves"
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
# than twice the tolerance moves up one level, onto the net that feeds its
# leaf buffer, which keeps it behind the same clock gate, and may then stay
# up to twice the tolerance early.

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

# The net at the input of the buffer that drives a leaf net, if it is one
proc leaf_buffer_input_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return {}
        }
        return [[[$iterm getInst] findITerm A] getNet]
    }
    return {}
}

proc balance_port_registers {port_patterns buffer_cell tolerance {rounds 10}} {
    set port_pins [port_register_clock_pins $port_patterns]
    puts "balance_port_registers: [llength $port_pins] port register clock pins"
    set inserted 0
    set moved_up {}

    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [register_clock_arrivals]
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

        set early {}
        set late {}
        set earliest $mean
        set latest $mean
        foreach pin $port_pins {
            set arrival [dict get $arrivals $pin]
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
            set iterm [lindex [sta::sta_to_db_pin $pin] 0]
            set early_limit [expr {[dict exists $moved_up $pin] ? 2 * $tolerance : $tolerance}]
            if {$arrival < $mean - $early_limit} {
                dict lappend early [[$iterm getNet] getName] [list $iterm $pin]
            } elseif {$arrival > $mean + 2 * $tolerance} {
                lappend late [list $iterm $pin]
            }
        }
        puts [format "balance_port_registers: round %d, mean %.1f ps, port registers %.1f to %.1f ps, %d nets early, %d registers late" \
            $round $mean $earliest $latest [dict size $early] [llength $late]]

        # Moved through the timer, which keeps the parasitics in step
        set moved 0
        foreach entry $late {
            lassign $entry iterm pin
            set net [$iterm getNet]
            set parent [leaf_buffer_input_net $net]
            if {$parent ne ""} {
                disconnect_pin [sta::find_net [$net getName]] $pin
                connect_pin [sta::find_net [$parent getName]] $pin
                dict set moved_up $pin 1
                incr moved
            }
        }
        if {$moved > 0} {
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
                -location $location -buffer_name port_clock_delay_$inserted \
                -net_name port_clock_$inserted
            incr inserted
        }
    }
    puts "balance_port_registers: $inserted buffers inserted"
}
