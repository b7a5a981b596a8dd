# ============================================================================
# eco.tcl : netlist comparison and patching for a functional ECO
# ============================================================================
#
# The new synthesis ("new") is compared with the routed database that is
# patched ("routed", the session's block). Every net gets a signature, its
# value under 65,536 random assignments of the ports, register
# outputs and macro outputs, which the netlists share by name. Registers
# keep their names, gates and nets do not, so a net of the new netlist is
# found in the routed database by its signature, and where none matches,
# its driving gate is copied. The frozen synthesis ("old") tells which
# gates of unchanged modules may keep their place.

namespace eval eco {
    variable width 65536
    variable mask [expr {(1 << 65536) - 1}]
    variable rare 128

    array set values {}
    array set gates {}
    array set signatures {}
    array set aliases {}
    array set materialized {}

    variable old_block ""
    variable new_block ""
    variable changed_paths {}
    variable by_signature [dict create]

    variable created [dict create]
    variable rewired {}
    variable touched_nets [dict create]
    variable eco_index 0
}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Procedure and inputs of an output pin's Liberty function, or "" for the
# outputs of registers, clock gates and macros.
proc eco::gate {master_name pin} {
    variable gates
    set key $master_name/$pin
    if {[info exists gates($key)]} {
        return $gates($key)
    }
    set function ""
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$cell ne ""} {
        set port [$cell find_liberty_port $pin]
        if {$port ne "NULL"} {
            set function [$port function]
        }
    }
    if {$function eq "" || [regexp {\mIQN?\M} $function]} {
        return [set gates($key) ""]
    }

    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    if {$function eq "1"} {
        set body {return $::eco::mask}
    } elseif {$function eq "0"} {
        set body {return 0}
    } else {
        set body [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]]
        set body "expr {($body) & \$::eco::mask}"
    }
    set command ::eco::cell_[string map {/ _} $key]
    proc $command $inputs $body
    return [set gates($key) [list $command $inputs]]
}

proc eco::is_state {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [gate [$master getName] [$mterm getName]] eq ""} {
            return 1
        }
    }
    return 0
}

proc eco::is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Same function on every output pin, as a resized cell has
proc eco::same_function {master_a master_b} {
    foreach mterm [$master_a getMTerms] {
        if {[$mterm getIoType] ne "OUTPUT"} {
            continue
        }
        set pin [$mterm getName]
        if {[$master_b findMTerm $pin] eq "NULL"} {
            return 0
        }
        set gate_a [gate [$master_a getName] $pin]
        set gate_b [gate [$master_b getName] $pin]
        if {$gate_a eq "" || $gate_b eq ""} {
            return 0
        }
        if {[info body [lindex $gate_a 0]] ne [info body [lindex $gate_b 0]]} {
            return 0
        }
    }
    return 1
}

proc eco::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco::loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco::matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc eco::parent {name} {
    set cut [string last / $name]
    return [expr {$cut < 0 ? "-" : [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]]}]
}

proc eco::leaf {name} {
    return [string range $name [expr {[string last / $name] + 1}] end]
}

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

proc eco::value {key} {
    variable values
    if {![info exists values($key)]} {
        set words {}
        for {set bit 0} {$bit < $::eco::width} {incr bit 32} {
            append words [format %08x [expr {int(rand() * 4294967296.0)}]]
        }
        set values($key) [expr {"0x$words" + 0}]
    }
    return $values($key)
}

# Register name under which a netlist's instance is known to the others
proc eco::state_name {tag inst} {
    variable aliases
    set name [$inst getName]
    return [expr {[info exists aliases($tag,$name)] ? $aliases($tag,$name) : $name}]
}

proc eco::signature {tag net} {
    variable signatures
    set key $tag,[$net getName]
    if {[info exists signatures($key)]} {
        return $signatures($key)
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [set signatures($key) [value port:[$bterm getName]]]
        }
    }
    set driver [driver $net]
    if {$driver eq ""} {
        return [set signatures($key) [value open:$tag:[$net getName]]]
    }

    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set gate [gate [[$inst getMaster] getName] $pin]
    if {$gate eq ""} {
        return [set signatures($key) [value state:[state_name $tag $inst]/$pin]]
    }
    lassign $gate command inputs
    set arguments {}
    foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        lappend arguments [expr {$input_net eq "NULL" ? 0 : [signature $tag $input_net]}]
    }
    return [set signatures($key) [$command {*}$arguments]]
}

proc eco::forget {tag} {
    variable signatures
    array unset signatures $tag,*
}

# Short key of a signature for tables, which compare the signatures too
proc eco::hash {signature} {
    return [expr {$signature % 2305843009213693951}]
}

# A net that is almost constant under random inputs (a wide AND, say) is
# never taken as equal to another on its signature alone.
proc eco::is_rare {signature} {
    set ones 0
    set value $signature
    while {$value != 0 && $ones <= $::eco::rare} {
        set value [expr {$value & ($value - 1)}]
        incr ones
    }
    if {$ones <= $::eco::rare} {
        return 1
    }
    set zeros 0
    set value [expr {$signature ^ $::eco::mask}]
    while {$value != 0 && $zeros <= $::eco::rare} {
        set value [expr {$value & ($value - 1)}]
        incr zeros
    }
    return [expr {$zeros <= $::eco::rare}]
}

# Inputs of the registers, clock gates and macros, and the output ports
proc eco::sinks {block} {
    set sinks {}
    foreach inst [$block getInsts] {
        if {![is_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] [$iterm getNet]]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend sinks [list "" [$bterm getName] [$bterm getNet]]
        }
    }
    return $sinks
}

# Signatures downstream of a gate whose inputs changed are computed again
proc eco::invalidate {inst} {
    variable signatures
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $inst]} {
            continue
        }
        dict set seen $inst 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            array unset signatures routed,[$net getName]
            foreach load [loads $net] {
                if {![is_state [$load getInst]]} {
                    lappend pending [$load getInst]
                }
            }
        }
    }
}

proc eco::index {block} {
    variable by_signature
    set by_signature [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND CLOCK}} {
            dict lappend by_signature [hash [signature routed $net]] [$net getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Register correspondence
# ----------------------------------------------------------------------------

# Master family and input signatures, on the pins that the new netlist's
# register has
proc eco::state_key {tag inst pins} {
    set key [regsub {x[0-9p]+(DC)?_ASAP7.*$} [[$inst getMaster] getName] {}]
    set key [regsub {^S?DFF?([HL])(QN)?$} $key {DFF\1}]
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        lappend key $pin [expr {$net eq "NULL" ? 0 : [hash [signature $tag $net]]}]
    }
    return $key
}

proc eco::input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return [lsort $pins]
}

# Base name of a register, without Yosys's cell suffix and a trailing _q
proc eco::state_stem {name} {
    set stem [regsub {\$_[A-Z0-9_]+_$} $name {}]
    return [regsub {_q((\\\[[0-9]+\\\])?)$} $stem {\1}]
}

proc eco::has_state {block name} {
    set inst [$block findInst $name]
    return [expr {$inst ne "NULL" && [is_state $inst]}]
}

# Registers of the new netlist without a namesake in the routed database
# take a register of it that the new netlist lacks, with the same inputs (a
# renamed register), or else with the same clock and a name that differs
# only in a _q suffix. Such registers are renamed in the routed database,
# and under the new names in the old netlist. Returns the registers to add
# and those to remove.
proc eco::match_registers {} {
    variable old_block
    variable new_block
    variable aliases
    set block [ord::get_db_block]

    # Synthesis numbers the registers that it leaves unnamed, so a register
    # of one netlist can share its name with a gate of the other. Only a
    # register is a register's namesake.
    set fresh {}
    set gone [dict create]
    foreach inst [$new_block getInsts] {
        if {[is_state $inst] && ![has_state $block [$inst getName]]} {
            lappend fresh $inst
        }
    }
    foreach inst [$block getInsts] {
        if {[is_state $inst] && ![has_state $new_block [$inst getName]]} {
            dict set gone [$inst getName] $inst
        }
    }

    set renames {}
    for {set round 0} {$round < 3} {incr round} {
        set left {}
        if {$round < 2} {
            set by_key [dict create]
            foreach inst $fresh {
                dict lappend by_key [state_key new $inst [input_pins $inst]] $inst
            }
            dict for {name inst} $gone {
                set candidates {}
                foreach pins [lsort -unique [lmap new_inst $fresh {input_pins $new_inst}]] {
                    set key [state_key routed $inst $pins]
                    if {[dict exists $by_key $key] && [llength [dict get $by_key $key]] > 0} {
                        set candidates [dict get $by_key $key]
                        dict set by_key $key [lrange $candidates 1 end]
                        break
                    }
                }
                if {[llength $candidates] > 0} {
                    lappend renames $name [[lindex $candidates 0] getName]
                }
            }
        } else {
            dict for {name inst} $gone {
                set clock [$inst findITerm CLK]
                if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
                    continue
                }
                foreach new_inst $fresh {
                    set new_clock [$new_inst findITerm CLK]
                    if {$new_clock ne "NULL" && [state_stem $name] eq [state_stem [$new_inst getName]]
                        && [signature routed [$clock getNet]] == [signature new [$new_clock getNet]]
                        && [lsearch -exact $renames [$new_inst getName]] < 0} {
                        lappend renames $name [$new_inst getName]
                        break
                    }
                }
            }
        }

        set found 0
        foreach {name new_name} $renames {
            if {[dict exists $gone $name] && [$block findInst $new_name] eq "NULL"} {
                [$block findInst $name] rename $new_name
                set aliases(old,$name) $new_name
                dict unset gone $name
                incr found
            }
        }
        set fresh [lmap inst $fresh {
            if {[has_state $block [$inst getName]]} {
                continue
            }
            set inst
        }]
        forget routed
        forget new
        forget old
    }
    return [list $fresh [dict values $gone]]
}

# ----------------------------------------------------------------------------
# Patching the routed database
# ----------------------------------------------------------------------------

# A net's pins by cell id, which a rename leaves alone
proc eco::pin_set {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getId] [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc eco::touch {net} {
    variable touched_nets
    dict set touched_nets [$net getName] 1
}

proc eco::connect {iterm net} {
    set previous [$iterm getNet]
    if {$previous ne "NULL"} {
        if {$previous eq $net} {
            return
        }
        touch $previous
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    if {[$iterm isInputSignal] && ![is_state [$iterm getInst]]} {
        invalidate [$iterm getInst]
    }
}

proc eco::rewire {iterm net} {
    variable rewired
    if {[$iterm getNet] ne $net} {
        lappend rewired "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    connect $iterm $net
}

proc eco::new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        set name [string range $name 0 [string last / $name]]eco_net_[incr ::eco::eco_index]
    }
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

proc eco::output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        $iterm connect $net
    }
    return $net
}

# A register keeps its name, and a net of that name is renamed, because a
# net and a cell of one name break the reading of netlists and SPEF.
proc eco::create {master_name name {keep_name 0}} {
    variable created
    set block [ord::get_db_block]
    set namesake [$block findNet $name]
    if {$keep_name && $namesake ne "NULL"} {
        $namesake rename [string range $name 0 [string last / $name]]eco_net_[incr ::eco::eco_index]
    } elseif {[$block findInst $name] ne "NULL" || $namesake ne "NULL"} {
        set name [string range $name 0 [string last / $name]]eco_cell_[incr ::eco::eco_index]
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict set created $name 1
    return $inst
}

# A gate of an unchanged module may keep its place and have inputs rewired
# if its output feeds the same pins in the old and the new netlist.
proc eco::can_rewire {new_inst pin} {
    variable old_block
    variable aliases
    set old_inst [$old_block findInst [$new_inst getName]]
    if {$old_inst eq "NULL"} {
        return 0
    }
    set new_net [[$new_inst findITerm $pin] getNet]
    set old_net [[$old_inst findITerm $pin] getNet]
    if {$new_net eq "NULL" || $old_net eq "NULL"} {
        return 0
    }
    set new_loads [dict create]
    foreach iterm [loads $new_net] {
        dict set new_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
    foreach iterm [loads $old_net] {
        if {![dict exists $new_loads [state_name old [$iterm getInst]]/[[$iterm getMTerm] getName]]} {
            return 0
        }
    }
    set new_ports [lsort [lmap bterm [$new_net getBTerms] {$bterm getName}]]
    set old_ports [lsort [lmap bterm [$old_net getBTerms] {$bterm getName}]]
    return [expr {$new_ports eq $old_ports}]
}

# An existing routed net of a function, preferring one that is not a port
proc eco::find_net {signature} {
    variable by_signature
    set key [hash $signature]
    if {[is_rare $signature] || ![dict exists $by_signature $key]} {
        return ""
    }
    set block [ord::get_db_block]
    set found ""
    foreach name [dict get $by_signature $key] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [signature routed $net] != $signature} {
            continue
        }
        if {[llength [$net getBTerms]] == 0} {
            return $net
        }
        if {$found eq ""} {
            set found $net
        }
    }
    return $found
}

# Routed net for a net of the new netlist, made where none exists
proc eco::materialize {new_net} {
    variable materialized
    variable by_signature
    variable changed_paths
    set key [$new_net getName]
    if {[info exists materialized($key)]} {
        set net $materialized($key)
        if {[signature routed $net] == [signature new $new_net]} {
            return $net
        }
    }
    set block [ord::get_db_block]

    set net [find_net [signature new $new_net]]
    if {$net ne ""} {
        return [set materialized($key) $net]
    }

    foreach bterm [$new_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [set materialized($key) [[$block findBTerm [$bterm getName]] getNet]]
        }
    }
    set driver [driver $new_net]
    if {$driver eq ""} {
        error "eco: net $key of the new netlist has no driver"
    }
    set new_inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set name [$new_inst getName]

    # Registers and clock gates exist by now, renamed or added
    if {[is_state $new_inst]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: register $name is missing from the routed database"
        }
        return [set materialized($key) [output_net $inst $pin $key]]
    }

    # Synthesis buffers are left to repair
    if {[is_buffer $new_inst]} {
        return [set materialized($key) [materialize [[$new_inst findITerm A] getNet]]]
    }

    # A kept gate of an unchanged module, with inputs rewired
    set inst [$block findInst $name]
    if {[parent $name] ni $changed_paths && $inst ne "NULL"
        && [same_function [$new_inst getMaster] [$inst getMaster]] && [can_rewire $new_inst $pin]} {
        foreach iterm [$new_inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set routed_iterm [$inst findITerm [[$iterm getMTerm] getName]]
                set input [materialize [$iterm getNet]]
                rewire $routed_iterm $input
            }
        }
        set net [output_net $inst $pin $key]
        dict lappend by_signature [hash [signature routed $net]] [$net getName]
        return [set materialized($key) $net]
    }

    # A copy of the new gate
    set inst [create [[$new_inst getMaster] getName] \
        [string range $name 0 [string last / $name]]eco[leaf $name]]
    foreach iterm [$new_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            connect [$inst findITerm [[$iterm getMTerm] getName]] [materialize [$iterm getNet]]
        }
    }
    set net [new_net [string range $key 0 [string last / $key]]eco[leaf $key]]
    [$inst findITerm $pin] connect $net
    dict lappend by_signature [hash [signature routed $net]] [$net getName]
    return [set materialized($key) $net]
}

# Gates left driving nothing by the patch go, and then those that fed only
# them. Registers, clock gates and macros go only when named.
proc eco::sweep {} {
    variable created
    variable touched_nets
    set block [ord::get_db_block]
    set removed {}
    set candidates [dict create]
    foreach name [dict keys $touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [driver $net] ne ""} {
            dict set candidates [[[driver $net] getInst] getName] 1
        }
    }
    while {[dict size $candidates] > 0} {
        set next [dict create]
        foreach name [dict keys $candidates] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [is_state $inst]} {
                continue
            }
            set outputs {}
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                lappend outputs $net
                if {$net ne "NULL" && ([llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
                    set used 1
                }
            }
            if {[llength $outputs] == 0 || $used} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                touch $net
                set driver [driver $net]
                if {[$iterm isInputSignal] && $driver ne ""} {
                    dict set next [[$driver getInst] getName] 1
                }
            }
            odb::dbInst_destroy $inst
            foreach net $outputs {
                if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            if {[dict exists $created $name]} {
                dict unset created $name
            } else {
                lappend removed $name
            }
        }
        set candidates $next
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc eco::center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Added cells that feed the inputs of the given cells through added cells
# alone
proc eco::feeding {insts} {
    variable created
    set found [dict create]
    set pending $insts
    while {[llength $pending] > 0} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [driver [$iterm getNet]]
            if {$driver eq ""} {
                continue
            }
            set name [[$driver getInst] getName]
            if {[dict exists $created $name] && ![dict exists $found $name] && ![is_state [$driver getInst]]} {
                dict set found $name 1
                lappend pending [$driver getInst]
            }
        }
    }
    return [dict keys $found]
}

# Point brought into the nearest of the boxes (microns)
proc eco::into_room {x y boxes width height} {
    set best ""
    foreach box $boxes {
        lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
        set cx [expr {min(max($x, $x0), $x1 - $width)}]
        set cy [expr {min(max($y, $y0), $y1 - $height)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
        }
    }
    return [lrange $best 1 2]
}

# Each cell goes to the mean of its neighbours' pins, the others of the
# list moving too, for some rounds, and then into its box: the one named
# for it in rooms, else the first of boxes if that is within reach
# (microns). Clock, scan and wide nets are left out.
# Returns the cells left outside the boxes.
proc eco::spread {insts boxes rooms rounds reach} {
    set moving [dict create]
    foreach inst $insts {
        dict set moving [$inst getName] 1
    }
    set fixed [dict create]
    set links [dict create]
    set place [dict create]
    foreach inst $insts {
        set name [$inst getName]
        set points {}
        set others {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            set terms [$net getITerms]
            if {[llength $terms] > 24} {
                continue
            }
            foreach other $terms {
                set other_name [[$other getInst] getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $moving $other_name]} {
                    lappend others $other_name
                } elseif {[[$other getInst] isPlaced]} {
                    lappend points [center $other]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend points [list [$box xMin] [$box yMin]]
            }
        }
        dict set fixed $name $points
        dict set links $name $others
        if {[llength $points] > 0} {
            dict set place $name [list [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                                       [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        } else {
            lassign [lindex $boxes 0] x0 y0 x1 y1
            dict set place $name [list [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]] [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]]
        }
    }

    for {set round 0} {$round < $rounds} {incr round} {
        set next [dict create]
        dict for {name points} $fixed {
            foreach other [dict get $links $name] {
                lappend points [dict get $place $other]
            }
            if {[llength $points] == 0} {
                dict set next $name [dict get $place $name]
                continue
            }
            dict set next $name [list [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                                      [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        }
        set place $next
    }

    set outside {}
    foreach inst $insts {
        set master [$inst getMaster]
        set name [$inst getName]
        lassign [dict get $place $name] x y
        set box [expr {[dict exists $rooms $name] ? [dict get $rooms $name] : [lindex $boxes 0]}]
        lassign [into_room $x $y [list $box] [$master getWidth] [$master getHeight]] room_x room_y
        if {[dict exists $rooms $name] || abs($room_x - $x) + abs($room_y - $y) <= [ord::microns_to_dbu $reach]} {
            set x $room_x
            set y $room_y
        } else {
            lappend outside $inst
        }
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    return $outside
}

# Cells of one box (microns) spread evenly over it, in the order of their
# places: each takes the x that its share of the cells' area gives, and
# within each of the strips its y the same way. Neighbours stay near, and
# the density is the same everywhere in the box.
proc eco::even_out {insts box strips} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set total 0.0
    set entries {}
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set total [expr {$total + $area}]
        lassign [$inst getLocation] x y
        lappend entries [list $inst $area $x $y]
    }
    if {$total == 0} {
        return
    }
    set share 0.0
    set strip {}
    set placed 0.0
    foreach entry [lsort -integer -index 2 $entries] {
        lassign $entry inst area
        set master [$inst getMaster]
        set fraction [expr {($share + $area / 2) / $total}]
        set x [expr {$x0 + $fraction * ($x1 - $x0 - [$master getWidth])}]
        lset entry 2 [expr {int($x)}]
        lappend strip $entry
        set share [expr {$share + $area}]
        set placed [expr {$placed + $area}]
        if {$placed >= $total / $strips || $share >= $total} {
            set strip_total $placed
            set strip_share 0.0
            foreach cell [lsort -integer -index 3 $strip] {
                lassign $cell cell_inst cell_area cell_x
                set height [[$cell_inst getMaster] getHeight]
                set y [expr {$y0 + ($strip_share + $cell_area / 2) / $strip_total * ($y1 - $y0 - $height)}]
                $cell_inst setLocation $cell_x [expr {int($y)}]
                set strip_share [expr {$strip_share + $cell_area}]
            }
            set strip {}
            set placed 0.0
        }
    }
}

# Fill that overlaps any of the boxes (microns) is removed. Returns the
# count.
proc eco::clear_fill {boxes} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            dict lappend rows [[$inst getBBox] yMin] $inst
        }
    }
    set removed 0
    foreach box $boxes {
        lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
        dict for {row fills} $rows {
            if {$row >= $y1 || $row < $y0 - 2000} {
                continue
            }
            set kept {}
            foreach inst $fills {
                set cell [$inst getBBox]
                if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                    odb::dbInst_destroy $inst
                    incr removed
                } else {
                    lappend kept $inst
                }
            }
            dict set rows $row $kept
        }
    }
    return $removed
}

# Input pins of registers, clock gates and macros, and output ports, that
# the added cells reach through logic, and every input of an added register
proc eco::reached {names} {
    set block [ord::get_db_block]
    set reached [dict create]
    set seen [dict create]
    set pending {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        lappend pending $inst
        if {[is_state $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    dict set reached $name/[[$iterm getMTerm] getName] 1
                }
            }
        }
    }
    while {[llength $pending] > 0} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                dict set reached port:[$bterm getName] 1
            }
            foreach load [loads $net] {
                set load_inst [$load getInst]
                if {[is_state $load_inst]} {
                    dict set reached [$load_inst getName]/[[$load getMTerm] getName] 1
                } else {
                    lappend pending $load_inst
                }
            }
        }
    }
    return $reached
}

proc eco::distance {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Clock leaf of the nearest frozen register on the same clock of the new
# netlist
proc eco::nearest_leaf {inst new_clock} {
    variable created
    set block [ord::get_db_block]
    set best ""
    foreach iterm [loads $new_clock] {
        set twin [$block findInst [[$iterm getInst] getName]]
        if {$twin eq "NULL" || [dict exists $created [$twin getName]]} {
            continue
        }
        set pin [$twin findITerm [[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set distance [distance $inst $twin]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$pin getNet]]
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf for [$inst getName]"
    }
    return [lindex $best 1]
}

proc eco::nearest_scan_enable {inst} {
    variable created
    variable scan_enables
    if {![info exists scan_enables]} {
        set scan_enables {}
        foreach other [[ord::get_db_block] getInsts] {
            if {[string match SDF* [[$other getMaster] getName]] && ![dict exists $created [$other getName]]} {
                lappend scan_enables [list {*}[$other getLocation] [[$other findITerm SE] getNet]]
            }
        }
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach entry $scan_enables {
        lassign $entry other_x other_y net
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}

# Sinks cut in two along the longer side until each part holds at most
# fanout of them
proc eco::clusters {iterms fanout} {
    if {[llength $iterms] <= $fanout} {
        return [list $iterms]
    }
    set xs [lmap iterm $iterms {lindex [center $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [center $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [center $iterm] $axis] $iterm}]]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    set second [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    return [concat [clusters $first $fanout] [clusters $second $fanout]]
}

# A root buffer beside the driver and a leaf buffer for each cluster of
# sinks
proc eco::clock_tree {root_net root_master leaf_master fanout} {
    set sinks [loads $root_net]
    if {[llength $sinks] <= $fanout} {
        return
    }
    set driver [[driver $root_net] getInst]
    set base [$root_net getName]

    set root [create $root_master ${base}_root_buffer]
    $root setLocation {*}[$driver getLocation]
    $root setPlacementStatus PLACED
    set trunk [new_net ${base}_trunk]
    $trunk setSigType CLOCK
    foreach iterm $sinks {
        touch $root_net
        $iterm disconnect
    }
    connect [$root findITerm A] $root_net
    connect [$root findITerm Y] $trunk

    set index 0
    foreach cluster [clusters $sinks $fanout] {
        set leaf [create $leaf_master ${base}_leaf_buffer_$index]
        set xs [lmap iterm $cluster {lindex [center $iterm] 0}]
        set ys [lmap iterm $cluster {lindex [center $iterm] 1}]
        $leaf setLocation [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $leaf setPlacementStatus PLACED
        set leaf_net [new_net ${base}_leaf_$index]
        $leaf_net setSigType CLOCK
        connect [$leaf findITerm A] $trunk
        connect [$leaf findITerm Y] $leaf_net
        foreach iterm $cluster {
            connect $iterm $leaf_net
        }
        incr index
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

proc eco::read_chains {path} {
    variable aliases
    set chains [dict create]
    set lists [dict create]
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) length \d+$} $line -> index clock in out]} {
            dict set chains $index [dict create clock $clock in $in out $out flops {}]
            set current $index
        } elseif {[string match "  *" $line]} {
            set name [string trim $line]
            if {[info exists aliases(old,$name)]} {
                set name $aliases(old,$name)
            }

            # A removed register has already left its chain
            if {[has_state [ord::get_db_block] $name]} {
                dict lappend lists $current $name
            }
        }
    }
    close $channel
    dict for {index names} $lists {
        dict set chains $index flops $names
    }
    return $chains
}

# Added flops go to the shortest chains, each chain taking those nearest
# its stripe of the die, as one run before the chain's nearest flop other
# than its head
proc eco::insert_scan {path flops} {
    set block [ord::get_db_block]
    set chains [read_chains $path]

    set lengths [dict create]
    dict for {index chain} $chains {
        dict set lengths $index [llength [dict get $chain flops]]
    }
    set counts [dict create]
    foreach flop $flops {
        set shortest [lindex [lsort -integer -stride 2 -index 1 $lengths] 0]
        dict incr lengths $shortest
        dict incr counts $shortest
    }

    set stripes {}
    dict for {index chain} $chains {
        set xs [lmap name [dict get $chain flops] {lindex [[$block findInst $name] getLocation] 0}]
        lappend stripes [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] $index]
    }
    set queue [lmap entry [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]] {lindex $entry 1}]

    foreach stripe [lsort -real -index 0 $stripes] {
        set index [lindex $stripe 1]
        if {![dict exists $counts $index]} {
            continue
        }
        set count [dict get $counts $index]
        set run [lrange $queue 0 [expr {$count - 1}]]
        set queue [lrange $queue $count end]

        set xs [lmap inst $run {lindex [$inst getLocation] 0}]
        set ys [lmap inst $run {lindex [$inst getLocation] 1}]
        set cx [expr {[::tcl::mathop::+ {*}$xs] / $count}]
        set cy [expr {[::tcl::mathop::+ {*}$ys] / $count}]
        set names [dict get $chains $index flops]
        set best ""
        set position 0
        foreach name $names {
            lassign [[$block findInst $name] getLocation] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $position]
            }
            incr position
        }
        set position [lindex $best 1]

        # The head keeps scan_in, because an added flop there would be a port
        # register on the added logic's clock branch
        if {$position == 0 && [llength $names] > 1} {
            set position 1
        }
        set successor [$block findInst [lindex $names $position]]

        # Nearest neighbour order from the successor, then reversed
        set order {}
        set current $successor
        set left $run
        while {[llength $left] > 0} {
            set nearest [lindex [lsort -integer -index 0 [lmap inst $left {list [distance $current $inst] $inst}]] 0 1]
            lappend order $nearest
            set left [lsearch -all -inline -not -exact $left $nearest]
            set current $nearest
        }
        set order [lreverse $order]

        set scan_net [[$successor findITerm SI] getNet]
        foreach inst $order {
            connect [$inst findITerm SI] $scan_net
            set scan_net [output_net $inst QN [$inst getName]_QN]
        }
        connect [$successor findITerm SI] $scan_net
        dict set chains $index flops [linsert $names $position {*}[lmap inst $order {$inst getName}]]
    }
    return $chains
}

proc eco::write_chains {chains path} {
    set channel [open $path w]
    dict for {index chain} $chains {
        dict with chain {
            puts $channel "chain $index clock $clock in $in out $out length [llength $flops]"
            foreach name $flops {
                puts $channel "  $name"
            }
        }
    }
    close $channel
}
