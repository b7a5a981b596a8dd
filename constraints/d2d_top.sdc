# ============================================================================
# d2d_top.sdc : top-level constraints, in ps and fF
# ============================================================================
#
# The flow reads this file as it stands, which times mode func with scan_en
# and test_mode left free. The sign-off modes source it from
# d2d_top_func.sdc and d2d_top_shift.sdc.

source /opt/signoff/sdc.tcl

set flow_session [expr {![info exists top_mode] && ![info exists writing_views]}]
if {![info exists top_mode]} {
    set top_mode func
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period [dict get {func 889 shift 10000} $top_mode]
set apb_period  10000

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk  -period $apb_period  [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold   8 [get_clocks {core_clk apb_clk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set phy_inputs     [get_ports phy_rx_data*]
set phy_outputs    [get_ports phy_tx_data*]
set axi_inputs     [get_ports -filter "direction == input" axi_*]
set axi_outputs    [get_ports -filter "direction == output" axi_*]
set apb_inputs     [get_ports -filter "direction == input" apb_*]
set apb_outputs    [get_ports -filter "direction == output" apb_*]
set apb_scan_in    [get_ports {scan_in[87]}]
set apb_scan_out   [get_ports {scan_out[87]}]
set scan_inputs    {}
foreach port [get_ports {scan_in* scan_en}] {
    if {[get_full_name $port] ne {scan_in[87]}} {
        lappend scan_inputs $port
    }
}
set scan_outputs   {}
foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ne {scan_out[87]}} {
        lappend scan_outputs $port
    }
}
set static_inputs  [get_ports test_mode]
set reset_inputs   [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The interfaces that carry a budget in the mode are driven by BUFx2, and
# every other input by BUFx4. Views for integration are written without
# driving cells, because the timing model would count the clock port's
# driver into every arc.
set budget_inputs [dict get [dict create \
    func  [concat $phy_inputs $axi_inputs $apb_inputs] \
    shift [concat $scan_inputs $apb_scan_in]] $top_mode]
if {![info exists writing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $budget_inputs
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# PHY, south edge
set_input_delay  {*}$core_outside -max 578 $phy_inputs
set_input_delay  {*}$core_outside -min   0 $phy_inputs
set_output_delay {*}$core_outside -max 578 $phy_outputs
set_output_delay {*}$core_outside -min   0 $phy_outputs

# AXI manager ports, north edge
set_input_delay  {*}$core_outside -max 356 $axi_inputs
set_input_delay  {*}$core_outside -min   0 $axi_inputs
set_output_delay {*}$core_outside -max 400 $axi_outputs
set_output_delay {*}$core_outside -min   0 $axi_outputs

# Scan and test mode
set scan_budget [dict get {func 100 shift 3000} $top_mode]
set_input_delay  {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$core_outside -min 0            $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0            $scan_outputs
set_input_delay  {*}$core_outside -max 0            $static_inputs
set_input_delay  {*}$core_outside -min 0            $static_inputs

# ----------------------------------------------------------------------------
# APB clock interface
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_clk]

# APB completer, north edge center
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min    0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min    0 $apb_outputs

# Scan chain 87, whose flops are all on the APB clock
set_input_delay  {*}$apb_outside -max $scan_budget $apb_scan_in
set_input_delay  {*}$apb_outside -min 0            $apb_scan_in
set_output_delay {*}$apb_outside -max $scan_budget $apb_scan_out
set_output_delay {*}$apb_outside -min 0            $apb_scan_out

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The raw resets assert asynchronously and reach only their synchronizers,
# so their paths are bounded to one core period and carry no hold check.
set_max_delay 889 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# APB to core: configuration requests and held data, qualified by the
# request synchronizer, are bounded to one core period with no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core to APB: acknowledges, status snapshots and counters, qualified by the
# acknowledge synchronizer, under the same bound.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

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
