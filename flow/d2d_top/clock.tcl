# ============================================================================
# clock.tcl : d2d_top partition trunk ahead of clock tree synthesis
# ============================================================================

source $::env(FLOW_LIB)/top_clock.tcl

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

set top_sinks {}
foreach iterm [$clock_net getITerms] {
    lappend top_sinks $iterm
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

set trunk_root [new_clock_net link_clock_root]
clock_buffer link_clock_root_buffer $trunk_master $center $trunk_y $clock_net $trunk_root
trunk_branch $trunk_root $center $trunk_y $link_pins [expr {$step / 2.0}] $trunk_master
puts [format "link clock trunk: %d buffers, segment %.2f um, y %.2f um" \
    [expr {$::trunk_count + 1}] [expr {$step / 2.0}] $trunk_y]

# ----------------------------------------------------------------------------
# The top's own registers
# ----------------------------------------------------------------------------
#
# The top's sinks move behind one buffer near the clock pin. The tree is
# built below it, and after the tree a chain of buffers ahead of it delays
# the top's registers by the partitions' own insertion.

set top_net [new_clock_net core_clock_top]
foreach iterm $top_sinks {
    $iterm disconnect
    $iterm connect $top_net
}
set top_y [expr {[microns [[$block getCoreArea] yMax]] - 2.16}]
clock_buffer core_clock_top_root $trunk_master $center $top_y $clock_net $top_net

# ----------------------------------------------------------------------------
# Tree builder's nets
# ----------------------------------------------------------------------------
#
# The tree builder would buffer the trunk again, so it is given its nets by
# name: the top's core clock, the APB clock and every clock gate's output.
# These names exist only now, so CTS_ARGS is set here. The tree builder
# splits its net list at spaces, so the names go to it as one string.

set tree_nets [list core_clock_top [[[$block findBTerm pclk] getNet] getName]]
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
