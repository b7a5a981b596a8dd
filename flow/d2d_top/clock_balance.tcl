# ============================================================================
# clock_balance.tcl : d2d_top insertion balancing after clock tree synthesis
# ============================================================================

source $::env(FLOW_LIB)/top_clock.tcl

# The constraints' own measure of the mean register arrival
source /opt/signoff/sdc.tcl
source $::env(FLOW_LIB)/clock.tcl

# ----------------------------------------------------------------------------
# Wide leaf nets
# ----------------------------------------------------------------------------
#
# Leaf nets up to 60 um wide kept the clock slew under 35 ps at TT on
# estimated wires, against the 60 ps limit.

split_clock_leaves 60.0

# The upper clock nets route on M6 (clock.tcl), and their estimate follows.
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set insertion [read_link_insertion $::env(LINK_INSERTION) $::env(LINK_ROUTED)/6_final.odb]
dict for {corner value} $insertion {
    puts [format "partition insertion %s: %.1f ps" $corner $value]
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------
#
# The top's registers must be clocked the partitions' insertion after the
# partition clock pins, at SS and at FF alike. The delay is a chain of the
# trunk's own buffers ahead of each root, which tracks the partitions'
# buffered trees across corners better than delay cells would. A count of
# buffers is always the one whose worst offset over the corners is least.

# ORFS sources this hook inside a procedure, so the chains' state is global.
set ::chain_master BUFx12f_ASAP7_75t_L
set ::chains       {}

# A chain grows ahead of its head pin, one buffer a micron west of the last,
# and shrinks from the head's end.
proc grow_chain {name head count} {
    if {![dict exists $::chains $name]} {
        set box [[sta::sta_to_db_inst [$head instance]] getBBox]
        dict set ::chains $name [list $head [microns [$box xMin]] [microns [$box yMin]] 0]
    }
    lassign [dict get $::chains $name] head x y length
    for {set index 0} {$index < $count} {incr index} {
        incr length
        insert_buffer -buffer_cell $::chain_master -load_pins $head -location [list [expr {$x - $length}] $y] \
            -buffer_name ${name}_[expr {$length - 1}] -net_name $name
    }
    set head_iterm [lindex [sta::sta_to_db_pin $head] 0]
    for {set index 0} {$index > $count && $length > 0} {incr index -1} {
        set output [$head_iterm getNet]
        set buffer [[driver_iterm $output] getInst]
        set input  [[$buffer findITerm A] getNet]
        $head_iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $head_iterm connect $input
        incr length -1
    }
    dict set ::chains $name [list $head $x $y $length]
    estimate_parasitics -placement
}

proc chain_length {name} {
    return [expr {[dict exists $::chains $name] ? [lindex [dict get $::chains $name] 3] : 0}]
}

proc best_count {offsets stage low high} {
    set best_count $low
    set best_worst inf
    for {set count $low} {$count <= $high} {incr count} {
        set worst 0.0
        dict for {corner offset} $offsets {
            set worst [expr {max($worst, abs($offset + $count * [dict get $stage $corner]))}]
        }
        if {$worst < $best_worst} {
            set best_worst $worst
            set best_count $count
        }
    }
    return [list $best_count $best_worst]
}

# The first buffer takes the clock port's slow edge, so a stage is the
# delay that the second adds.
set top_head [get_pins core_clock_top_root/A]
grow_chain core_clock_delay $top_head 1
set before [rising_clock_arrival $top_head]
grow_chain core_clock_delay $top_head 1
set stage {}
dict for {corner arrival} [rising_clock_arrival $top_head] {
    dict set stage $corner [expr {$arrival - [dict get $before $corner]}]
    puts [format "delay chain %s: %.1f ps a stage" $corner [dict get $stage $corner]]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
#
# A gated register follows its gate's clock pin by the gate's own delay and
# its branch, which the tree builder does not count: in run 022 the capture
# gate's registers launched 130 ps after the free registers that they feed.
# The gates' chain is set so that the latest gate's registers meet the free
# ones, and every earlier gate gets buffers of its own ahead of its clock
# pin. What the gates' chain cannot give up goes onto the registers' chain.

set ::gate_chains {}

proc balance_gates {branches stage} {
    set latest ""
    dict for {gate corners} $branches {
        if {$latest eq "" || [dict get $corners slow] > [dict get $branches $latest slow]} {
            set latest $gate
        }
    }
    set lag {}
    dict for {corner offset} [dict get $branches $latest] {
        dict set lag $corner [expr {-$offset}]
    }
    lassign [best_count $lag $stage -30 30] shift
    set registers [expr {max(0, $shift - [chain_length core_clock_gate_delay])}]
    grow_chain core_clock_gate_delay {} [expr {$registers - $shift}]
    grow_chain core_clock_delay {} $registers
    puts [format "clock gates: latest %s, gates' chain %+d buffers, registers' chain %+d" \
        $latest [expr {$registers - $shift}] $registers]

    dict for {gate corners} $branches {
        if {![dict exists $::gate_chains $gate]} {
            dict set ::gate_chains $gate clock_gate_delay_[dict size $::gate_chains]
        }
        set name [dict get $::gate_chains $gate]
        set offsets {}
        dict for {corner offset} $corners {
            dict set offsets $corner [expr {$offset - $shift * [dict get $stage $corner]}]
        }
        set length [chain_length $name]
        lassign [best_count $offsets $stage [expr {-$length}] [expr {20 - $length}]] count worst
        grow_chain $name [get_pins $gate] $count
        puts [format "clock gate %s: %+.1f ps (SS), %+.1f ps (FF) from the free registers, %d buffers ahead, %.1f ps predicted" \
            $gate [dict get $offsets slow] [dict get $offsets fast] [chain_length $name] $worst]
    }
}

set gate_head [get_pins core_clock_gates_root/A]
grow_chain core_clock_gate_delay $gate_head 2
balance_gates [gate_branch_offsets] $stage

# ----------------------------------------------------------------------------
# Partition insertion
# ----------------------------------------------------------------------------

# A stage of a long chain is a little faster than the second buffer, which
# put the partitions 9 ps late at SS, so the chains grow in two steps and
# the second step counts with the stage that the first one measured.
set offsets [link_register_offsets $insertion]
lassign [best_count $offsets $stage 0 60] count worst
set first [expr {max(0, $count - 2)}]
grow_chain core_clock_delay $top_head $first
grow_chain core_clock_gate_delay $gate_head $first
if {$first > 0} {
    set measured [link_register_offsets $insertion]
    dict for {corner offset} $measured {
        dict set stage $corner [expr {($offset - [dict get $offsets $corner]) / $first}]
    }
    lassign [best_count $measured $stage 0 10] count worst
    grow_chain core_clock_delay $top_head $count
    grow_chain core_clock_gate_delay $gate_head $count
}
puts [format "delay chains: %d and %d buffers, predicted worst offset %.1f ps" \
    [chain_length core_clock_delay] [chain_length core_clock_gate_delay] $worst]

link_register_offsets $insertion 1
report_gate_branches

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
#
# From its register to the outer partitions the core reset takes some
# 490 ps at SS, clock to output, the inverter and the eight repeaters of its
# tree, against the partitions' budget of 350 ps from the mean. Its register
# is therefore clocked early, on a root whose chain is the longest that
# leaves 30 ps of the budget at SS.

set reset_goal   30.0
set reset_budget [dict get $::partition_budgets rst_n]
set reset_head   [get_pins core_clock_reset_root/A]
set margin [lindex [partition_input_margin rst_n $reset_budget] 0]
puts [format "core reset: %+.1f ps inside the partitions' budget with no chain" $margin]

set guess [expr {max(0, int(floor(($margin - $reset_goal) / [dict get $stage slow])) - 2)}]
grow_chain core_reset_clock_delay $reset_head $guess
set margin [lindex [partition_input_margin rst_n $reset_budget] 0]
while {$margin - [dict get $stage slow] >= $reset_goal && [chain_length core_reset_clock_delay] < 60} {
    grow_chain core_reset_clock_delay $reset_head 1
    set margin [lindex [partition_input_margin rst_n $reset_budget] 0]
}
set reset_pin [get_pins -of_objects [get_nets core_clock_reset] -filter "direction == input"]
set lead {}
dict for {corner arrival} [rising_clock_arrival $reset_pin] {
    dict set lead $corner [expr {$arrival - [mean_clock_arrival core_clk $corner]}]
}
puts [format "core reset: %d buffers, %+.1f ps inside the partitions' budget, register %+.1f ps (SS) and %+.1f ps (FF) from the mean" \
    [chain_length core_reset_clock_delay] $margin [dict get $lead slow] [dict get $lead fast]]

# The top's own loads of the core reset take the register's lead back from a
# chain of the same buffers ahead of them. Without the chain, hold repair
# met 2,392 endpoints at FF, the worst at -150 ps.
set reset_source [get_nets -of_objects [get_pins rst_n_tree_root_buffer/A]]
set own_loads {}
foreach pin [get_pins -of_objects $reset_source -filter "direction == input"] {
    if {[get_full_name [$pin instance]] ne "rst_n_tree_root_buffer"} {
        lappend own_loads $pin
    }
}
lassign [best_count $lead $stage 0 40] count
if {$count > 0} {
    set driver [get_pins -of_objects $reset_source -filter "direction == output"]
    set box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    insert_buffer -buffer_cell $::chain_master -load_pins $own_loads \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name core_reset_top_buffer -net_name core_reset_top
    set first [get_pins -of_objects [get_nets -of_objects [lindex $own_loads 0]] -filter "direction == output"]
    grow_chain core_reset_top_delay [get_pins -of_objects [$first instance] -filter "direction == input"] \
        [expr {$count - 1}]
}
puts "core reset: $count buffers ahead of the top's own loads"

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------
#
# On global routes the top's tree came out some 25 ps slower at SS than the
# placement estimate, the partition trunk 9 ps and the core reset's tree
# some 60 ps, and two clock gates' registers 30 ps late, so the chains are
# set once more on a trial route, from figures taken before any change.
# Partitions that come out early get buffers ahead of the trunk, and late
# ones buffers ahead of every root of the top. The core reset's chain then
# takes its margin back to the goal, and its own loads' chain follows.

pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing

set routed   [link_register_offsets $insertion 1]
set margin   [lindex [partition_input_margin rst_n $reset_budget] 0]
set branches [gate_branch_offsets]
puts [format "trial route: top registers %+.1f ps (SS) and %+.1f ps (FF) from the partitions', core reset %+.1f ps inside its budget" \
    [dict get $routed slow] [dict get $routed fast] $margin]

balance_gates $branches $stage
lassign [best_count $routed $stage -5 5] count worst
if {$count > 0} {
    grow_chain core_clock_delay $top_head $count
    grow_chain core_clock_gate_delay $gate_head $count
    grow_chain core_reset_clock_delay $reset_head $count
} elseif {$count < 0} {
    grow_chain link_clock_delay [get_pins link_clock_root_buffer/A] [expr {-$count}]
}

set change [expr {int(floor(($margin - $reset_goal) / [dict get $stage slow]))}]
grow_chain core_reset_clock_delay $reset_head $change
if {[dict exists $::chains core_reset_top_delay]} {
    grow_chain core_reset_top_delay {} [expr {-$change}]
}
puts [format "trial route: %+d buffers for the partitions' insertion, %.1f ps predicted, %+d for the core reset" \
    $count $worst $change]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
#
# The top's registers on port paths must lie within 30 ps of their clock's
# mean at every corner. A core clock register more than 20 ps late moves
# up its tree a level at a time while that brings it nearer the mean.
#
# A register moved onto a net of the tree's own buffers sees that net's
# whole width, and one port register reached 83 ps of clock slew at TT. A
# move that takes its clock slew over 60 ps on estimated wires, at the
# slowest corner, is taken back.

proc core_offset {pin corner} {
    set arrival [dict get [rising_clock_arrival $pin] $corner]
    return [expr {$arrival - [mean_clock_arrival core_clk $corner]}]
}

set port_pins {}
foreach pin [port_register_clock_pins {phy_* axi_* apb_* scan_in* scan_out* rst_n presetn}] {
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] && "core_clk" in $clocks} {
        lappend port_pins $pin
    }
}
foreach pin $port_pins {
    set offset [core_offset $pin slow]
    for {set level 0} {$level < 3 && $offset > 20.0} {incr level} {
        set upper [upper_clock_net $pin]
        if {$upper eq ""} {
            break
        }
        set lower [get_nets -of_objects $pin]
        move_clock_pin $pin $upper
        estimate_parasitics -placement
        set moved [core_offset $pin slow]
        if {abs($moved) >= abs($offset) || [clock_pin_slew $pin] > $::max_clock_slew} {
            move_clock_pin $pin $lower
            estimate_parasitics -placement
            break
        }
        set offset $moved
    }
    puts [format "port register %s: %+.1f ps (SS), %+.1f ps (FF) from the mean" \
        [get_full_name $pin] $offset [core_offset $pin fast]]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
#
# One BUFx5 drove 73 loads of the core register block's address decode in
# run 019, and two buffers 31 and 45 of them in run 022. Timing repair works
# only on failing paths, so wide buffers on paths within 100 ps of failing
# are cloned first.

clone_wide_buffers 24 100.0
estimate_parasitics -placement

repair_timing_helper

# The top's own registers get 20 ps of hold margin in place of the flow's
# 10. Sign-off read up to 5 ps of hold miss at FF on 44 short paths between
# gated branches (scan hops and configuration copies), which the flow had
# left at +10 ps on estimated wires. The partitions' inputs keep 10 ps,
# because 20 ps there put buffers on the PHY paths through the strip and
# cost them 11 ps of setup at SS (run 030).
set hold_aside [concat [all_outputs] \
    [get_pins -of_objects [get_cells -filter "ref_name == d2d_link" *] -filter "direction == input"]]
set_false_path -hold -to $hold_aside
repair_timing -hold -hold_margin 20 -setup_margin 0 -verbose
unset_path_exceptions -hold -to $hold_aside
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "arrivals after repair:"
link_register_offsets $insertion 1
report_gate_branches
report_partition_inputs

source $::env(FLOW_LIB)/connect.tcl
