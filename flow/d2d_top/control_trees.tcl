# ============================================================================
# control_trees.tcl : d2d_top reset, test and configuration trees
# ============================================================================

source $::env(FLOW_LIB)/top_clock.tcl

set block       [ord::get_db_block]
set tree_master BUFx12f_ASAP7_75t_L
set pin_master  BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------
#
# The trees run in the first row over the partitions, with a repeater every
# half partition step, as the partition clock trunk does.

set link_north 0
set link_wests {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "d2d_link"} {
        set link_north [expr {max($link_north, [[$inst getBBox] yMax])}]
        lappend link_wests [[$inst getBBox] xMin]
    }
}
set link_wests [lsort -integer $link_wests]
set tree_y     [expr {[microns $link_north] + 1.08}]
set segment    [expr {[microns [expr {[lindex $link_wests 1] - [lindex $link_wests 0]}]] / 2.0}]

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

set shared {}
set single {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "d2d_link"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {$name in {rst_n test_mode scan_en}} {
            dict lappend shared $name [list [iterm_center_x $iterm] $iterm]
        } elseif {[regexp {^(cfg_|trn_grant)} $name]} {
            lappend single $iterm
        }
    }
}

# ----------------------------------------------------------------------------
# Shared trees
# ----------------------------------------------------------------------------
#
# The core reset, test_mode and scan_en each get a trunk of their own from
# the middle of the row, so the last repeater stands over each pin and drives
# it alone. The source net keeps its other loads, which repair buffers for
# the top as before.

dict for {name pins} $shared {
    if {[llength $pins] != 8} {
        error "expected eight partition pins $name, found [llength $pins]"
    }
    set pins   [lsort -real -index 0 $pins]
    set source [source_net [[lindex $pins 0 1] getNet]]
    foreach pin $pins {
        if {[source_net [[lindex $pin 1] getNet]] ne $source} {
            error "the partition pins $name come from more than one net"
        }
    }

    set center [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
    set root   [new_net ${name}_tree_root SIGNAL]
    place_buffer ${name}_tree_root_buffer $tree_master $center $tree_y $source $root

    foreach pin $pins {
        set iterm [lindex $pin 1]
        set old [$iterm getNet]
        $iterm disconnect
        remove_unloaded_buffers $old
    }
    trunk_branch $root $center $tree_y $pins $segment $tree_master ${name}_tree SIGNAL
    puts [format "control tree %s: from %s, root at x %.1f um" $name [$source getName] $center]
}

# ----------------------------------------------------------------------------
# Configuration and training inputs
# ----------------------------------------------------------------------------
#
# Each configuration and training input comes from a register of its
# partition's slice and gets a buffer of its own over its pin. Placement
# left some of these registers 300 um from their pins, and an INVx1 drove
# 80 um of wire at 371 ps of slew (run 022), so a register further than
# 20 um moves with its inverter over the pin. Its input then crosses the
# strip on a path of a whole cycle, not of the pin's 300 ps. The other loads
# of the register and its inverter, read-back and scan among them, hang on a
# buffer beside them: left on the register's output, they gave it 600 ps of
# slew.

proc split_off_loads {net keep master name x y} {
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && $iterm ne $keep} {
            lappend others $iterm
        }
    }
    if {[llength $others] == 0} {
        return 0
    }
    set output [new_net $name SIGNAL]
    place_buffer ${name}_buffer $master $x $y $net $output
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $output
    }
    return 1
}

set reach 20.0
set index 0
set moved 0
set split 0
foreach iterm $single {
    set source [source_net [$iterm getNet]]
    set pin_x  [iterm_center_x $iterm]
    set output [driver_iterm $source]
    set register [launch_register $source]
    if {$output eq "" || $register eq ""} {
        error "no register launches [$source getName]"
    }
    set end [new_net control_pin_$index SIGNAL]
    set keep [[place_buffer control_pin_buffer_$index $pin_master $pin_x $tree_y $source $end] findITerm A]
    set old [$iterm getNet]
    $iterm disconnect
    remove_unloaded_buffers $old
    $iterm connect $end

    set box  [$register getBBox]
    set move [expr {abs([microns [$box xMin]] - $pin_x) + abs([microns [$box yMin]] - $tree_y) > $reach}]
    while {1} {
        set inst [$output getInst]
        if {$move} {
            $inst setLocation [dbu $pin_x] [dbu $tree_y]
            $inst setPlacementStatus PLACED
            incr moved
        }
        set box [$inst getBBox]
        incr split [split_off_loads [$output getNet] $keep $pin_master control_pin_side_$split \
                        [microns [$box xMin]] [microns [$box yMin]]]
        if {$inst eq $register} {
            break
        }
        set keep   [$inst findITerm A]
        set output [driver_iterm [$keep getNet]]
    }
    incr index
}
puts "control trees: [dict size $shared] shared, $index single pins, $moved cells moved over their pins, $split other loads split off"
