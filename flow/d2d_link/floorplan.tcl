# ============================================================================
# floorplan.tcl : d2d_link macro, blockage and pin placement
# ============================================================================

source $::env(FLOW_LIB)/floorplan.tcl

# ----------------------------------------------------------------------------
# Queue columns
# ----------------------------------------------------------------------------
#
# The queues stand in two mirrored columns in the northern half with their
# pins facing a north to south channel that leads up to the AXI slices.
# Macros of one memory share their address nets, which tells the AW and AR
# pairs apart without relying on instance names.

set core         [[ord::get_db_block] getCoreArea]
set core_north   [microns [$core yMax]]
set channel_west 43.0
set channel_east 61.0
set queue_top    [expr {$core_north - 11.92}]
set macro_gap    1.08

lassign [macros_of fakeregfile_128x64] write_west write_middle write_east
set request_pairs [group_by_net [macros_of fakeregfile_32x46] {raddr_in[0]}]
if {[llength $request_pairs] != 2} {
    error "expected the AW and AR pairs, found [llength $request_pairs] read address nets"
}
lassign $request_pairs split_pair stacked_pair

set west_bottom [stack_column [list $write_west $write_middle] $channel_west $queue_top MY $macro_gap]
set east_bottom [stack_column [list $write_east {*}$stacked_pair] $channel_east $queue_top R0 $macro_gap]

set pair_top [expr {min($west_bottom, $east_bottom)}]
stack_column [lrange $split_pair 0 0] $channel_west $pair_top MY $macro_gap
set queue_bottom [stack_column [lrange $split_pair 1 1] $channel_east $pair_top R0 $macro_gap]

# ----------------------------------------------------------------------------
# Replay buffer
# ----------------------------------------------------------------------------
#
# Flush with the east edge of the core, so that no short rows remain beside
# it, with its pins facing west into a channel down to the TX pipeline.

set core_east [microns [$core xMax]]
set replay_bottom 12.0

lassign [macros_of fakeram7_64x256] replay
lassign [macro_size $replay] replay_width replay_height
stack_column [list $replay] [expr {$core_east - $replay_width}] \
    [expr {$replay_bottom + $replay_height}] R0 0.0
lassign [macro_box $replay] replay_west replay_south replay_east replay_north

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------
#
# All blockages are soft: global placement leaves them empty, while the
# legalizer, repair and later changes may still use them. Partial blockages
# are avoided because the detailed placer then rejects the taps under them.

set pin_lane    2.5
set route_lane  4.0
set channel_mid [expr {($channel_west + $channel_east) / 2.0}]

# Pin lanes, kept for hold buffers at the macro pins
create_blockage -soft -region [list $channel_west $queue_bottom \
    [expr {$channel_west + $pin_lane}] $queue_top]
create_blockage -soft -region [list [expr {$channel_east - $pin_lane}] $queue_bottom \
    $channel_east $queue_top]
create_blockage -soft -region [list [expr {$replay_west - $pin_lane}] $replay_south \
    $replay_west $replay_north]

# Routing lanes down the middle of the channels
create_blockage -soft -region [list [expr {$channel_mid - $route_lane / 2.0}] $queue_bottom \
    [expr {$channel_mid + $route_lane / 2.0}] $queue_top]
create_blockage -soft -region [list [expr {$replay_west - $pin_lane - 6.0 - $route_lane}] $replay_south \
    [expr {$replay_west - $pin_lane - 6.0}] $replay_north]

# Room for the W queue's error correction, between the channel and the AXI
# W slice, kept empty until the late change
create_blockage -soft -region [list 30.0 [expr {$queue_top + 1.08}] \
    $channel_east [expr {[microns [$core yMax]] - 1.08}]]

# ----------------------------------------------------------------------------
# PHY pins, south edge
# ----------------------------------------------------------------------------

set die_width  [microns [[[ord::get_db_block] getDieArea] xMax]]
set die_center [expr {$die_width / 2.0}]
set pin_margin 3.0

set phy_pins {}
for {set lane 0} {$lane < 16} {incr lane} {
    foreach bus {phy_rx_data phy_tx_data} {
        for {set bit 0} {$bit < 16} {incr bit} {
            lappend phy_pins "$bus\[[expr {16 * $lane + $bit}]\]"
        }
    }
}
pin_row $phy_pins M5 south $pin_margin [expr {$die_width - $pin_margin}]

# ----------------------------------------------------------------------------
# Clock, control, sideband and AXI pins, north edge
# ----------------------------------------------------------------------------

edge_pin clk M5 north $die_center

set west_pins [concat \
    [port_names scan_in*] {scan_en test_mode rst_n} \
    [port_names {cfg_* trn_* sts_* err_*}] \
    [port_names axi_ar*] [port_names axi_w*]]
set east_pins [concat \
    [port_names axi_aw*] [port_names axi_b*] [port_names axi_r*] \
    [port_names scan_out*]]

pin_row $west_pins M5 north $pin_margin [expr {$die_center - 1.0}]
pin_row $east_pins M5 north [expr {$die_center + 1.0}] [expr {$die_width - $pin_margin}]
