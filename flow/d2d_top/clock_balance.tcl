# ============================================================================
# clock_balance.tcl : d2d_top insertion balancing after clock tree synthesis
# ============================================================================

source $::env(FLOW_LIB)/top_clock.tcl

# The constraints' own measure of the mean register arrival
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Wide leaf nets
# ----------------------------------------------------------------------------
#
# Leaf nets up to 60 um wide kept the clock slew under 35 ps at TT on
# estimated wires, against the 60 ps limit.

split_clock_leaves 60.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set insertion [read_link_insertion $::env(LINK_INSERTION) $::env(LINK_ROUTED)/6_final.odb]
dict for {corner value} $insertion {
    puts [format "partition insertion %s: %.1f ps" $corner $value]
}

# ----------------------------------------------------------------------------
# Delay chain
# ----------------------------------------------------------------------------
#
# The top's registers must be clocked the partitions' insertion after the
# partition clock pins, at SS and at FF alike. The delay is a chain of the
# trunk's own buffers ahead of the top's tree, which tracks the partitions'
# buffered trees across corners better than delay cells would. One buffer
# gives the delay of a stage at each corner, and the chain length is then
# the one whose worst offset over the corners is least.

# ORFS sources this hook inside a procedure, so the chain's state is global.
set ::chain_master BUFx12f_ASAP7_75t_L
set ::chain_head   [get_pins core_clock_top_root/A]
set head_box       [[[ord::get_db_block] findInst core_clock_top_root] getBBox]
set ::chain_x      [microns [$head_box xMin]]
set ::chain_y      [microns [$head_box yMin]]
set ::chain_length 0

proc grow_chain {count} {
    for {set index 0} {$index < $count} {incr index} {
        set location [list [expr {$::chain_x - 1.0 * ($::chain_length + 1)}] $::chain_y]
        insert_buffer -buffer_cell $::chain_master -load_pins $::chain_head -location $location \
            -buffer_name core_clock_delay_$::chain_length -net_name core_clock_delay
        incr ::chain_length
    }
    estimate_parasitics -placement
}

set before [link_register_offsets $insertion]
grow_chain 1
set after [link_register_offsets $insertion]

set stage {}
dict for {corner offset} $after {
    dict set stage $corner [expr {$offset - [dict get $before $corner]}]
    puts [format "delay chain %s: %.1f ps a stage, top registers %+.1f ps from the partitions'" \
        $corner [dict get $stage $corner] $offset]
}

set best_count 0
set best_worst inf
for {set count 0} {$count <= 60} {incr count} {
    set worst 0.0
    dict for {corner offset} $after {
        set worst [expr {max($worst, abs($offset + $count * [dict get $stage $corner]))}]
    }
    if {$worst < $best_worst} {
        set best_worst $worst
        set best_count $count
    }
}
grow_chain $best_count
puts [format "delay chain: %d buffers, predicted worst offset %.1f ps" $::chain_length $best_worst]

link_register_offsets $insertion 1

# ----------------------------------------------------------------------------
# Constraints and timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reset synchronizer
# ----------------------------------------------------------------------------
#
# The synchronized core reset runs about 500 um from the strip's center to
# the outer partitions, and its clock path shares only the root with the
# trunk, so the derates take some 45 ps of its budget at SS. Its launching
# register moves up its own tree a level at a time while that helps the
# reset into the partitions, which clocks it early by a level of the tree.
# Its other loads are the top's own registers, which have slack to give.

source $::env(FLOW_LIB)/clock.tcl

proc worst_reset_path {} {
    set pins {}
    foreach clock_pin [link_clock_pins] {
        lappend pins [get_pins -of_objects [$clock_pin instance] -filter "name == rst_n"]
    }
    return [find_timing_paths -to $pins -path_delay max]
}

set reset_path  [worst_reset_path]
set reset_slack [get_property $reset_path slack]
set launch      [get_pins -of_objects [[get_property $reset_path startpoint] instance] \
                     -filter "is_register_clock == 1"]
set levels      0
puts [format "reset synchronizer: %s, worst slack into the partitions %.1f ps" \
    [get_full_name $launch] $reset_slack]
while {$reset_slack < 0 && $levels < 3 && [llength $launch] == 1} {
    set upper [upper_clock_net $launch]
    if {$upper eq ""} {
        break
    }
    set lower [get_nets -of_objects $launch]
    move_clock_pin $launch $upper
    estimate_parasitics -placement
    set slack [get_property [worst_reset_path] slack]
    if {$slack <= $reset_slack} {
        move_clock_pin $launch $lower
        estimate_parasitics -placement
        break
    }
    set reset_slack $slack
    incr levels
}
puts [format "reset synchronizer: %d levels up, worst slack into the partitions %.1f ps" \
    $levels $reset_slack]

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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "arrivals after repair:"
link_register_offsets $insertion 1

source $::env(FLOW_LIB)/connect.tcl
