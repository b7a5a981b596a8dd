# ============================================================================
# top_clock.tcl : top trunks, clock balancing and partition inputs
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

proc new_net {name {type CLOCK}} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType $type
    return $net
}

# A buffer at (x, y) from one net to another, left for the detailed placer
# to legalize
proc place_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The net behind a pin's buffers. A port's own buffer stays, since every
# port that switches keeps one.
proc source_net {net} {
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
            return $net
        }
        set net $input
    }
}

# The register that launches a net through buffers and inverters
proc launch_register {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Buffers left without loads once pins have moved off a net
proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
        }
        set driver [driver_iterm $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return
        }
        set inst [$driver getInst]
        set upper [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upper
    }
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
#
# A binary tree along a horizontal line. Each branch splits its pins into a
# west and an east half and drives a buffered wire to the middle of each
# half, with a repeater every segment. With the pins on a regular step every
# path from the root has the same buffers and the same wire. The control
# trees to the partitions are built alike, as signal nets of their own
# names.

set ::trunk_count 0

proc trunk_branch {net x y pins segment master {prefix link_clock_trunk} {type CLOCK}} {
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
            set output [new_net ${prefix}_$number $type]
            place_buffer ${prefix}_buffer_$number $master \
                [expr {$x + ($target - $x) * $index / $count}] $y $current $output
            set current $output
        }
        trunk_branch $current $target $y $side $segment $master $prefix $type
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
            set output [new_net clock_split_$number]
            place_buffer clock_split_buffer_$number [[$driver getMaster] getName] $x $y $upper_net $output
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

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# Mean offset of each clock gate's registers from the mean of the free
# registers, in ps by gate and corner, for the core clock. The tree builder
# stops at a gate's clock pin, so the gate's own delay and its sub-tree come
# on top of the arrival it balanced.
proc gate_branch_offsets {} {
    set groups {}
    dict for {pin corners} [corner_clock_offsets core_clk] {
        set gate [gate_clock_pin $pin]
        set key [expr {$gate eq "" ? "free" : [get_full_name $gate]}]
        dict for {corner offset} $corners {
            dict lappend groups $key $corner $offset
        }
    }
    set means {}
    dict for {key values} $groups {
        set sums {}
        set counts {}
        foreach {corner offset} $values {
            dict incr counts $corner
            dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $offset : $offset}]
        }
        dict for {corner sum} $sums {
            dict set means $key $corner [expr {$sum / [dict get $counts $corner]}]
        }
    }
    set free [dict get $means free]
    set offsets {}
    dict for {key corners} [dict remove $means free] {
        dict for {corner mean} $corners {
            dict set offsets $key $corner [expr {$mean - [dict get $free $corner]}]
        }
    }
    return $offsets
}

proc report_gate_branches {} {
    dict for {gate corners} [gate_branch_offsets] {
        set line [format "clock gate %-50s" $gate]
        dict for {corner offset} $corners {
            append line [format " %s %+6.1f ps" $corner $offset]
        }
        puts $line
    }
}

# ----------------------------------------------------------------------------
# Partition inputs
# ----------------------------------------------------------------------------
#
# The partitions' budgets for their control inputs count from the top's mean
# register arrival at SS: 350 ps for rst_n and test_mode, 300 ps for the
# configuration and training inputs. The views were written with a BUFx4 at
# each of these pins, whose edge is about 30 to 50 ps at SS, so every net
# that ends at one is held to 50 ps here.

set ::partition_slew_limit 50.0
set ::partition_budgets {rst_n 350.0 test_mode 350.0 scan_en {} cfg_* 300.0 trn_grant 300.0}

proc partition_pins {pattern} {
    set pins {}
    foreach inst [get_cells -quiet *] {
        if {[get_property $inst ref_name] eq "d2d_link"} {
            lappend pins {*}[get_pins -quiet -of_objects $inst -filter "name =~ $pattern"]
        }
    }
    return $pins
}

# Latest data arrival at a pin at one corner, either edge, in ps
proc late_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set late ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner} {
                set arrival [sta::time_sta_ui [$path arrival]]
                set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
            }
        }
        $paths finish
    }
    return $late
}

# The worst margin to the budget at SS and the worst slew of a pin group:
# {margin margin-pin slew slew-pin}
proc partition_input_margin {pattern budget} {
    set mean [mean_clock_arrival core_clk slow]
    set margin ""
    set margin_pin ""
    set slew 0.0
    set slew_pin ""
    foreach pin [partition_pins $pattern] {
        set pin_slew [clock_pin_slew $pin]
        if {$pin_slew > $slew} {
            set slew $pin_slew
            set slew_pin [get_full_name $pin]
        }
        if {$budget eq ""} {
            continue
        }
        set arrival [late_arrival $pin slow]
        if {$arrival eq ""} {
            continue
        }
        set pin_margin [expr {$budget - ($arrival - $mean)}]
        if {$margin eq "" || $pin_margin < $margin} {
            set margin $pin_margin
            set margin_pin [get_full_name $pin]
        }
    }
    return [list $margin $margin_pin $slew $slew_pin]
}

proc report_partition_inputs {} {
    dict for {pattern budget} $::partition_budgets {
        lassign [partition_input_margin $pattern $budget] margin margin_pin slew slew_pin
        set line [format "partition inputs %-10s slew %5.1f ps (%s)" $pattern $slew $slew_pin]
        if {$margin ne ""} {
            append line [format ", margin %+6.1f ps to %.0f ps (%s)" $margin $budget $margin_pin]
        }
        puts $line
    }
}

# ----------------------------------------------------------------------------
# Wide data nets
# ----------------------------------------------------------------------------
#
# A buffer with more loads than the limit on a path within the slack limit
# of failing is cloned. Its loads are cut by x into groups of at most the
# limit, and each group after the first gets a copy of the buffer at its
# center, fed from the same net. Several paths an endpoint are searched,
# since a wide buffer need not lie on an endpoint's worst path.

proc clone_wide_buffers {fanout slack_limit} {
    set drivers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 10 \
                      -slack_max $slack_limit] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" \
                    && [string match BUF* [get_property [$pin instance] ref_name]]} {
                dict set drivers [get_full_name $pin] [sta::sta_to_db_inst [$pin instance]]
            }
        }
    }

    set cloned 0
    set nets 0
    dict for {name driver} $drivers {
        set net [[$driver findITerm Y] getNet]
        set input [[$driver findITerm A] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set box [$iterm getBBox]
                lappend loads [list [$box xMin] [$box yMin] $iterm]
            }
        }
        if {[llength $loads] <= $fanout || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads  [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
        set size   [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set x 0
            set y 0
            foreach member $members {
                incr x [lindex $member 0]
                incr y [lindex $member 1]
            }
            set x [microns [expr {$x / [llength $members]}]]
            set y [microns [expr {$y / [llength $members]}]]
            if {$group == 0} {
                $driver setLocation [dbu $x] [dbu $y]
                continue
            }
            set output [new_net fanout_clone_$cloned SIGNAL]
            place_buffer fanout_clone_buffer_$cloned [[$driver getMaster] getName] $x $y $input $output
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $output
            }
            incr cloned
        }
        incr nets
    }
    puts "clone_wide_buffers: $nets buffers over $fanout loads within $slack_limit ps of failing, $cloned copies added"
}
