# ============================================================================
# d2d_link.sdc : link partition constraints, in ps and fF
# ============================================================================
#
# The flow reads this file as it stands, which times mode func with scan_en
# and test_mode left free, so that shift paths also get hold repair. The
# sign-off modes source it from d2d_link_func.sdc and d2d_link_shift.sdc.

source /opt/signoff/sdc.tcl

if {![info exists link_mode]} {
    set link_mode func
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period [dict get {func 889 shift 10000} $link_mode]

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10%.
foreach sram {fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set phy_inputs       [get_ports phy_rx_data*]
set phy_outputs      [get_ports phy_tx_data*]
set axi_inputs       [get_ports -filter "direction == input" axi_*]
set axi_outputs      [get_ports -filter "direction == output" axi_*]
set sideband_inputs  [get_ports {cfg_* trn_grant}]
set sideband_outputs [get_ports {sts_* trn_req err_event*}]
set control_inputs   [get_ports {rst_n test_mode}]
set scan_inputs      [get_ports {scan_in* scan_en}]
set scan_outputs     [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Views for the top are written without driving cells, because the timing
# model would count the clock port's driver into every arc.
if {![info exists writing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $phy_inputs $axi_inputs $scan_inputs]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $sideband_inputs $control_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
#
# Each budget is the top's, plus the top's own path to the partition pin and
# the 30 ps window of register arrivals between the levels. The derivation
# is in the Port Budgets document.

set outside [at_mean_arrival core_clk]

# PHY, south edge
#
# The flow passes PHY_HOLD_MARGIN to hold the PHY inputs to more than the
# budget, because its hold repair on estimated wires came out short there.
set phy_hold_margin 0
if {[info exists ::env(PHY_HOLD_MARGIN)]} {
    set phy_hold_margin $::env(PHY_HOLD_MARGIN)
}
set_input_delay  {*}$outside -max 628 $phy_inputs
set_input_delay  {*}$outside -min [expr {-30 - $phy_hold_margin}] $phy_inputs
set_output_delay {*}$outside -max 628 $phy_outputs
set_output_delay {*}$outside -min -30 $phy_outputs

# AXI manager port, north edge
set_input_delay  {*}$outside -max 426 $axi_inputs
set_input_delay  {*}$outside -min -30 $axi_inputs
set_output_delay {*}$outside -max 470 $axi_outputs
set_output_delay {*}$outside -min -30 $axi_outputs

# Register slice at the top
set_input_delay  {*}$outside -max 300 $sideband_inputs
set_input_delay  {*}$outside -min -30 $sideband_inputs
set_output_delay {*}$outside -max 300 $sideband_outputs
set_output_delay {*}$outside -min -30 $sideband_outputs

# Reset and test controls
set_input_delay  {*}$outside -max 350 $control_inputs
set_input_delay  {*}$outside -min -30 $control_inputs

# Scan
set scan_budget [dict get {func 430 shift 3330} $link_mode]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min -30          $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min -30          $scan_outputs
