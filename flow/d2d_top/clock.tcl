# ============================================================================
# clock.tcl : d2d_top trunks and roots ahead of clock tree synthesis
# ============================================================================

source $::env(CONTROL_TREES_TCL)

set block        [ord::get_db_block]
set trunk_master BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
#
# The partition clock pins leave the core clock net, which then keeps the
# top's own sinks alone.

set link_pins {}
set link_north 0
set clock_net ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "d2d_link"} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$clock_net eq ""} {
        set clock_net [$iterm getNet]
    } elseif {[$iterm getNet] ne $clock_net} {
        error "[$inst getName] takes its clock from another net"
    }
    lappend link_pins [list [iterm_center_x $iterm] $iterm]
    $iterm disconnect
    set link_north [expr {max($link_north, [[$inst getBBox] yMax])}]
}
if {[llength $link_pins] != 8} {
    error "expected eight partition clock pins, found [llength $link_pins]"
}
set link_pins [lsort -real -index 0 $link_pins]

# The register that launches the core reset into the partitions
set reset_register [launch_register [[[$block findInst rst_n_tree_root_buffer] findITerm A] getNet]]
if {$reset_register eq ""} {
    error "no register launches the core reset into the partitions"
}
set reset_clock [$reset_register findITerm CLK]
if {[$reset_clock getNet] ne $clock_net} {
    error "[$reset_register getName] takes its clock from another net"
}

set top_sinks {}
foreach iterm [$clock_net getITerms] {
    if {$iterm ne $reset_clock} {
        lappend top_sinks $iterm
    }
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
#
# The trunk runs one row pair above the partitions' north edge. Its segment
# is half the partition step, so every partition gets a buffer straight
# above its clock pin.

set trunk_y [expr {[microns $link_north] + 1.08}]
set step    [expr {[lindex $link_pins 1 0] - [lindex $link_pins 0 0]}]
set center  0.0
foreach pin $link_pins {
    set center [expr {$center + [lindex $pin 0] / 8.0}]
}

set ::trunk_count 0
set trunk_root [new_net link_clock_root]
place_buffer link_clock_root_buffer $trunk_master $center $trunk_y $clock_net $trunk_root
trunk_branch $trunk_root $center $trunk_y $link_pins [expr {$step / 2.0}] $trunk_master
puts [format "link clock trunk: %d buffers, segment %.2f um, y %.2f um" \
    [expr {$::trunk_count + 1}] [expr {$step / 2.0}] $trunk_y]

# The trunk's segments were routed on M4, M6 and in one case M2, which
# spread the partition clock pins over 28 ps at SS in run 022. The upper
# nets of every clock tree route on M6 and M7, so each segment of the trunk
# runs on M6. The leaf nets keep the signal layers.
set_routing_layers -clock M6-M7

# ----------------------------------------------------------------------------
# The top's own registers, clock gates and core reset
# ----------------------------------------------------------------------------
#
# The top's registers move behind one buffer near the clock pin, and its
# clock gates behind another, and a tree is built below each. After the
# trees, a chain of buffers ahead of each root delays the registers by the
# partitions' own insertion, and the gates' chain is shorter by the delay of
# a gate and its branch. The core reset's register hangs alone on a third
# root, whose chain clocks it early enough for the partitions' reset budget.

set top_net  [new_net core_clock_top]
set gate_net [new_net core_clock_gates]
set gates    0
foreach iterm $top_sinks {
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect $gate_net
        incr gates
    } else {
        $iterm connect $top_net
    }
}
set top_y [expr {[microns [[$block getCoreArea] yMax]] - 2.16}]
place_buffer core_clock_top_root   $trunk_master $center $top_y $clock_net $top_net
place_buffer core_clock_gates_root $trunk_master $center $top_y $clock_net $gate_net

set reset_net [new_net core_clock_reset]
$reset_clock disconnect
$reset_clock connect $reset_net
set reset_box [$reset_register getBBox]
place_buffer core_clock_reset_root $trunk_master [microns [$reset_box xMin]] [microns [$reset_box yMin]] \
    $clock_net $reset_net
puts "core clock roots: [llength $top_sinks] sinks, $gates of them clock gates, and [$reset_register getName]"

# ----------------------------------------------------------------------------
# Tree builder's nets
# ----------------------------------------------------------------------------
#
# The tree builder would buffer the trunk again, so it is given its nets by
# name: the top's core clock and its gates, the APB clock and every clock
# gate's output. These names exist only now, so CTS_ARGS is set here. The
# tree builder splits its net list at spaces, so the names go to it as one
# string.

set tree_nets [list core_clock_top core_clock_gates [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}
puts "clock tree nets: [llength $tree_nets]"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
