# ============================================================================
# top_clock.tcl : partition clock trunk and insertion balancing
# ============================================================================

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc iterm_center_x {iterm} {
    set box [$iterm getBBox]
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer at (x, y) from one net to another, left for the detailed placer
# to legalize
proc clock_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
#
# A binary tree along a horizontal line. Each branch splits its pins into a
# west and an east half and drives a buffered wire to the middle of each
# half, with a repeater every segment. With the pins on a regular step every
# path from the root has the same buffers and the same wire.

set ::trunk_count 0

proc trunk_branch {net x y pins segment master} {
    if {[llength $pins] == 1} {
        [lindex $pins 0 1] connect $net
        return
    }
    set half [expr {[llength $pins] / 2}]
    foreach side [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
        set target 0.0
        foreach pin $side {
            set target [expr {$target + [lindex $pin 0]}]
        }
        set target [expr {$target / [llength $side]}]
        set count [expr {max(1, round(abs($target - $x) / $segment))}]
        set current $net
        for {set index 1} {$index <= $count} {incr index} {
            set number [incr ::trunk_count]
            set output [new_clock_net link_clock_trunk_$number]
            clock_buffer link_clock_trunk_buffer_$number $master \
                [expr {$x + ($target - $x) * $index / $count}] $y $current $output
            set current $output
        }
        trunk_branch $current $target $y $side $segment $master
    }
}

# ----------------------------------------------------------------------------
# Wide leaf nets
# ----------------------------------------------------------------------------
#
# The top's registers stand in a strip a few rows high, so the tree builder
# forms its clusters along the rows, and some leaf nets ran 140 um with a
# clock slew of 83 ps at TT. A leaf net wider than the span is cut by x into
# groups no wider than the span. Each group after the first gets a copy of
# the leaf buffer, fed from the same net, so the tree keeps its levels. The
# nets of the tree's own buffers are left as the tree builder balanced them.

proc split_clock_leaves {span} {
    set block [ord::get_db_block]
    set limit [dbu $span]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        set leaf_loads 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {[$master isBlock]} {
                set leaf_loads 0
                break
            }
            if {![string match BUF* [$master getName]]} {
                incr leaf_loads
            }
            set box [$iterm getBBox]
            lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $leaf_loads < 2} {
            continue
        }
        set sinks [lsort -integer -index 0 $sinks]
        if {[lindex $sinks end 0] - [lindex $sinks 0 0] > $limit} {
            lappend leaves [list $net $driver $sinks]
        }
    }

    set added 0
    foreach leaf $leaves {
        lassign $leaf net driver sinks
        set groups {}
        set group {}
        foreach sink $sinks {
            if {[llength $group] > 0 && [lindex $sink 0] - [lindex $group 0 0] > $limit} {
                lappend groups $group
                set group {}
            }
            lappend group $sink
        }
        lappend groups $group

        set upper_net [[$driver findITerm A] getNet]
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            set x 0
            set y 0
            foreach sink $group {
                incr x [lindex $sink 0]
                incr y [lindex $sink 1]
            }
            set x [microns [expr {$x / [llength $group]}]]
            set y [microns [expr {$y / [llength $group]}]]
            if {$index == 0} {
                $driver setLocation [dbu $x] [dbu $y]
                continue
            }
            set number [incr added]
            set output [new_clock_net clock_split_$number]
            clock_buffer clock_split_buffer_$number [[$driver getMaster] getName] $x $y $upper_net $output
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $output
            }
        }
    }
    puts "split_clock_leaves: [llength $leaves] leaf nets over [format %.0f $span] um, $added buffers added"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Clock arrival of the rising edge at a pin, midway between early and late,
# in ps, as a dictionary by corner. The timer finds arrivals only on demand.
proc rising_clock_arrival {pin} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
                continue
            }
            dict lappend found $corner [sta::time_sta_ui [$path arrival]]
        }
        $paths finish
    }
    set arrivals {}
    dict for {corner times} $found {
        dict set arrivals $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    }
    return $arrivals
}

proc link_clock_pins {} {
    set pins {}
    foreach inst [get_cells -quiet *] {
        if {[get_property $inst ref_name] eq "d2d_link"} {
            lappend pins [get_pins -of_objects $inst -filter "name == clk"]
        }
    }
    return $pins
}

# The figures must come from the partition that the top is built with. Make
# remeasures them when that database is newer, but not when LINK_ROUTED
# names an older one, so the file names its database.
proc read_link_insertion {file database} {
    set insertion {}
    set source ""
    set input [open $file]
    foreach line [split [string trim [read $input]] \n] {
        if {[regexp {^database (\S+)$} $line -> source]} {
            continue
        }
        if {![regexp {^(\S+) ([0-9.]+)$} $line -> corner value]} {
            error "unreadable line in $file: $line"
        }
        dict set insertion $corner $value
    }
    close $input
    if {[file normalize $source] ne [file normalize $database]} {
        error "$file was measured on '$source', not on $database: remove it and run again"
    }
    if {[dict size $insertion] == 0} {
        error "no insertion figures in $file"
    }
    return $insertion
}

# Offset of the top's mean register arrival from the partitions' registers,
# in ps by corner, with a line for each partition
proc link_register_offsets {insertion {print 0}} {
    set pins [link_clock_pins]
    set offsets {}
    foreach corner [dict keys $insertion] {
        set top_mean [mean_clock_arrival core_clk $corner]
        set link_sum 0.0
        foreach pin $pins {
            set arrival [dict get [rising_clock_arrival $pin] $corner]
            set registers [expr {$arrival + [dict get $insertion $corner]}]
            set link_sum [expr {$link_sum + $registers}]
            if {$print} {
                puts [format "clock %s: %-22s pin %6.1f ps, registers %6.1f ps, from top mean %+6.1f ps" \
                    $corner [get_full_name $pin] $arrival $registers [expr {$registers - $top_mean}]]
            }
        }
        set link_mean [expr {$link_sum / [llength $pins]}]
        if {$print} {
            puts [format "clock %s: top register mean %.1f ps, partition register mean %.1f ps" \
                $corner $top_mean $link_mean]
        }
        dict set offsets $corner [expr {$top_mean - $link_mean}]
    }
    return $offsets
}
