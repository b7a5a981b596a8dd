# ============================================================================
# d2d_link.sdc : link partition constraints, in ps and fF
# ============================================================================
#
# The flow reads this file as it stands, which times mode func with scan_en
# and test_mode left free, so that shift paths also get hold repair. The
# sign-off modes source it from d2d_link_func.sdc and d2d_link_shift.sdc.

source /opt/signoff/sdc.tcl

set flow_session [expr {![info exists link_mode] && ![info exists writing_views]}]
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

# Reference offsets in the flow
#
# Sign-off times each corner in a session of its own, against a register at
# that corner's mean. The flow loads SS and FF together, and the register
# that it gets is the one nearest the mean at both, up to about 20 ps off
# each. With FLOW_REFERENCE_OFFSETS set, every budget is moved by that
# offset, the maximum by the SS one and the minimum by the FF one, so the
# flow times the ports as sign-off does.
set slow_offset 0.0
set fast_offset 0.0
if {[info exists ::env(FLOW_REFERENCE_OFFSETS)] && [llength $outside] == 4} {
    lassign [::clock_arrival::measure core_clk] clock_name register_arrivals mean_arrivals
    set reference_arrivals [dict get [::clock_arrival::at_vertex [lindex [[lindex $outside 3] vertices] 0] rise 1] core_clk]
    if {[dict exists $mean_arrivals slow] && [dict exists $mean_arrivals fast]} {
        set slow_offset [expr {([dict get $reference_arrivals slow] - [dict get $mean_arrivals slow]) * 1e12}]
        set fast_offset [expr {([dict get $reference_arrivals fast] - [dict get $mean_arrivals fast]) * 1e12}]
        puts [format "port budgets: reference register %.1f ps (SS) and %.1f ps (FF) from the mean" $slow_offset $fast_offset]
    }
}

# Inputs launch from the reference, so its offset comes off the delay, and
# outputs are captured by it, so it is added.
set input_max_shift  [expr {-$slow_offset}]
set input_min_shift  [expr {-$fast_offset}]
set output_max_shift $slow_offset
set output_min_shift $fast_offset

# PHY, south edge
#
# The minimum input delay counts the top's port buffer, at least 8 ps at FF.
# The flow passes PHY_HOLD_MARGIN to hold the PHY inputs to more than the
# budget, because its hold repair on estimated wires came out short there.
set phy_hold_margin 0
if {[info exists ::env(PHY_HOLD_MARGIN)]} {
    set phy_hold_margin $::env(PHY_HOLD_MARGIN)
}
set_input_delay  {*}$outside -max [expr {628 + $input_max_shift}] $phy_inputs
set_input_delay  {*}$outside -min [expr {-22 + $input_min_shift - $phy_hold_margin}] $phy_inputs
set_output_delay {*}$outside -max [expr {628 + $output_max_shift}] $phy_outputs
set_output_delay {*}$outside -min [expr {-30 + $output_min_shift}] $phy_outputs

# AXI manager port, north edge
set_input_delay  {*}$outside -max [expr {426 + $input_max_shift}]  $axi_inputs
set_input_delay  {*}$outside -min [expr {-30 + $input_min_shift}]  $axi_inputs
set_output_delay {*}$outside -max [expr {470 + $output_max_shift}] $axi_outputs
set_output_delay {*}$outside -min [expr {-30 + $output_min_shift}] $axi_outputs

# Register slice at the top
set_input_delay  {*}$outside -max [expr {300 + $input_max_shift}]  $sideband_inputs
set_input_delay  {*}$outside -min [expr {-30 + $input_min_shift}]  $sideband_inputs
set_output_delay {*}$outside -max [expr {300 + $output_max_shift}] $sideband_outputs
set_output_delay {*}$outside -min [expr {-30 + $output_min_shift}] $sideband_outputs

# Reset and test controls
set_input_delay  {*}$outside -max [expr {350 + $input_max_shift}] $control_inputs
set_input_delay  {*}$outside -min [expr {-30 + $input_min_shift}] $control_inputs

# Scan
set scan_budget [dict get {func 430 shift 3330} $link_mode]
set_input_delay  {*}$outside -max [expr {$scan_budget + $input_max_shift}]  $scan_inputs
set_input_delay  {*}$outside -min [expr {-30 + $input_min_shift}]           $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_budget + $output_max_shift}] $scan_outputs
set_output_delay {*}$outside -min [expr {-30 + $output_min_shift}]          $scan_outputs

# ----------------------------------------------------------------------------
# Flow only
# ----------------------------------------------------------------------------
#
# scan_en and test_mode are constants in both sign-off modes, so no path from
# them is timed there. The flow leaves them free so that shift paths get hold
# repair, and there their paths at the functional period only drew setup
# repair onto the scan_en tree, which removed its buffers (runs 015 and 018),
# and hold buffers into it. Their paths are cut in the flow alone.
if {$flow_session} {
    set_false_path -from [get_ports {scan_en test_mode}]
}
