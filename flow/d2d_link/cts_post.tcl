# ============================================================================
# cts_post.tcl : d2d_link hook after clock tree synthesis
# ============================================================================

attach_sram_clocks

# Port register window
#
# The PHY and AXI port registers are free running and reached well before
# the gated bulk of the registers, while their budgets count from the mean.
# Their leaf nets are delayed until each is within 12 ps of the mean. A
# delay buffer drives a whole leaf, and a BUFx2 with 17 flops reached 78 ps
# of clock slew on estimated wires (run 018), so the delay cell is a BUFx4.
set_propagated_clock [all_clocks]
balance_port_registers {phy_tx_* axi_*} BUFx4_ASAP7_75t_L 12

# PHY input registers
#
# They are held 15 ps ahead of the mean, which opens their window across
# corners and leaves 15 ps to the 30 ps limit.
advance_port_registers phy_rx_* BUFx8_ASAP7_75t_L
balance_port_registers phy_rx_* BUFx4_ASAP7_75t_L 12 10 -15

# Port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source_constraints $::env(LINK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_LIB)/connect.tcl
