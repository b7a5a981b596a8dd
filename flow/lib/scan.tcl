# ============================================================================
# scan.tcl : swap of plain flip-flops for scan flip-flops
# ============================================================================

# Every DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and Vt,
# under the same name, with SE on the scan enable. ASAP7 scan flops have
# only QN, like the flops they replace. The masters differ in their pins, so
# each flop is rebuilt rather than swapped. Until the chains are stitched,
# SI takes the flop's own QN, so that a shift holds its state.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        set plain_master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(S?[LR])$} $plain_master -> edge drive flavor]} {
            continue
        }
        set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
        if {$scan_master eq "NULL"} {
            error "swap_scan_flops: no scan flop for $plain_master"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        set hold_net [expr {[dict get $nets QN] ne "NULL" ? [dict get $nets QN] : [dict get $nets D]}]
        [$scan_inst findITerm SI] connect $hold_net
        incr swapped
    }

    puts "swap_scan_flops: $swapped flip-flops swapped"
    return $swapped
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Clock port behind a pin, through clock gates and buffers.
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Flop that takes the value of another through at most one inverter.
proc scan_followers {inst} {
    set followers {}
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach term [$net getITerms] {
        set load [$term getInst]
        set pin [[$term getMTerm] getName]
        if {[string match SDF* [[$load getMaster] getName]] && $pin eq "D"} {
            lappend followers $load
        } elseif {[string match INV* [[$load getMaster] getName]]} {
            set out [[$load findITerm Y] getNet]
            if {$out eq "NULL"} {
                continue
            }
            foreach next [$out getITerms] {
                set flop [$next getInst]
                if {[string match SDF* [[$flop getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
                    lappend followers $flop
                }
            }
        }
    }
    return $followers
}

# The flops of each synchronizer stay together in stage order, so that a
# first stage feeds only its own second stage, also through SI.
proc scan_units {flops sync_pattern} {
    set groups [dict create]
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {$sync_pattern ne "" && [regexp $sync_pattern $name -> group]} {
            dict lappend groups $group $inst
        } else {
            lappend units [list $inst]
        }
    }

    dict for {group members} $groups {
        set first {}
        foreach inst $members {
            set fed 0
            foreach other $members {
                if {$other ne $inst && [lsearch -exact [scan_followers $other] $inst] >= 0} {
                    set fed 1
                }
            }
            if {!$fed} {
                lappend first $inst
            }
        }
        foreach start $first {
            set unit [list $start]
            set current $start
            while 1 {
                set next ""
                foreach follower [scan_followers $current] {
                    if {[lsearch -exact $members $follower] >= 0 && [lsearch -exact $unit $follower] < 0} {
                        set next $follower
                    }
                }
                if {$next eq ""} {
                    break
                }
                lappend unit $next
                set current $next
            }
            lappend units $unit
        }
    }
    return $units
}

proc scan_unit_location {unit} {
    return [[lindex $unit 0] getLocation]
}

# Units of one stripe in rows of about 2.7 um, from north to south, each row
# walked in the opposite direction to the last.
proc scan_serpentine {units} {
    set band 2700
    set rows [dict create]
    foreach unit $units {
        lassign [scan_unit_location $unit] x y
        dict lappend rows [expr {$y / $band}] [list $x $unit]
    }
    set order {}
    set west_first 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set entries [lsort -integer -index 0 [dict get $rows $row]]
        if {!$west_first} {
            set entries [lreverse $entries]
        }
        foreach entry $entries {
            lappend order [lindex $entry 1]
        }
        set west_first [expr {!$west_first}]
    }
    return $order
}

proc scan_net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# A tie net that drives nothing more goes, with its tie cell.
proc scan_remove_tie {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set ties {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            return
        }
        lappend ties $inst
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# The flow buffers the ports before the chains exist, while the scan outputs
# are still tied off, so each chain gets a buffer of its own that drives its
# output port alone, in place of the tie cell.
proc scan_port_buffer {bterm chain_net index} {
    set block [ord::get_db_block]
    set tie_net [$bterm getNet]
    if {$tie_net ne "NULL"} {
        $bterm disconnect
        scan_remove_tie $tie_net
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$index]
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set port_net [odb::dbNet_create $block scan_chain_${index}_out]
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $chain_net
}

# Chains by location: the flops of each clock are cut into stripes of equal
# count from west to east, one a chain, and chain k runs from scan_in[k] to
# scan_out[k] in the order of the ports from west to east.
proc stitch_scan_chains {in_port out_port indexes chains_by_clock sync_pattern report} {
    set block [ord::get_db_block]

    set flops_by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [scan_clock_port [$inst findITerm CLK]]
        if {![dict exists $chains_by_clock $clock]} {
            error "stitch_scan_chains: [$inst getName] is clocked from '$clock', which has no chains"
        }
        dict lappend flops_by_clock $clock $inst
    }

    set ports {}
    foreach index $indexes {
        set in_bterm [$block findBTerm "${in_port}\[$index\]"]
        set out_bterm [$block findBTerm "${out_port}\[$index\]"]
        if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
            error "stitch_scan_chains: no port ${in_port}\[$index\] or ${out_port}\[$index\]"
        }
        set x [[[lindex [$in_bterm getBPins] 0] getBBox] xMin]
        lappend ports [list $x $index $in_bterm $out_bterm]
    }
    set ports [lsort -integer -index 0 $ports]

    set channel [open $report w]
    set chain_number 0
    dict for {clock count} $chains_by_clock {
        if {![dict exists $flops_by_clock $clock]} {
            error "stitch_scan_chains: no flops on $clock"
        }
        set units [scan_units [dict get $flops_by_clock $clock] $sync_pattern]
        set units [lsort -integer -index 0 -command {apply {{a b} {
            expr {[lindex [scan_unit_location $a] 0] - [lindex [scan_unit_location $b] 0]}
        }}} $units]
        set total [llength [dict get $flops_by_clock $clock]]

        set start 0
        set placed 0
        for {set stripe 0} {$stripe < $count} {incr stripe} {
            set goal [expr {($total * ($stripe + 1)) / $count}]
            set members {}
            while {$placed < $goal && $start < [llength $units]} {
                set unit [lindex $units $start]
                lappend members $unit
                incr placed [llength $unit]
                incr start
            }

            lassign [lindex $ports $chain_number] x index in_bterm out_bterm
            set previous_net [$in_bterm getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block "scan_chain_${index}_in"]
                $in_bterm connect $previous_net
            }
            set length 0
            set names {}
            foreach unit [scan_serpentine $members] {
                foreach inst $unit {
                    set si [$inst findITerm SI]
                    $si disconnect
                    $si connect $previous_net
                    set previous_net [scan_net_of $block [$inst findITerm QN] "scan_chain_${index}_q$length"]
                    lappend names [$inst getName]
                    incr length
                }
            }

            scan_port_buffer $out_bterm $previous_net $index

            puts $channel "chain $index clock $clock in ${in_port}\[$index\] out ${out_port}\[$index\] length $length"
            foreach name $names {
                puts $channel "  $name"
            }
            puts "stitch_scan_chains: chain $index on $clock, $length flops"
            incr chain_number
        }
    }
    close $channel

    if {$chain_number != [llength $ports]} {
        error "stitch_scan_chains: $chain_number chains for [llength $ports] port pairs"
    }
}
