# ============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

set top_module       d2d_top
set partition_module d2d_link
set clock_name       core_clk
set window_ps        30.0
set port_patterns    {phy_* axi_*}
set srams            {fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46}

set problems {}

proc figure {name args} {
    puts "FLAT $name $::mode $::corner [join $args { }]"
}

proc fail {message} {
    lappend ::problems $message
    puts "FLAT FAIL $::mode $::corner: $message"
}

proc finish {} {
    set verdict [expr {[llength $::problems] ? "FAIL" : "PASS"}]
    puts "FLAT SESSION $::mode $::corner $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc stop {message} {
    fail $message
    finish
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc elapsed {step} {
    puts [format "flat_timing: %s done at %d s" $step [expr {[clock seconds] - $::started}]]
}

set started [clock seconds]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [dict create \
    liberty       $::env(FLAT_LIBERTY) \
    top_netlist   $::env(FLAT_TOP_NETLIST) \
    top_spef      $::env(FLAT_TOP_SPEF) \
    link_netlist  $::env(FLAT_LINK_NETLIST) \
    link_spef     $::env(FLAT_LINK_SPEF) \
    sdc           $::env(FLAT_SDC)]
set reports $::env(FLAT_REPORTS)

dict for {key files} $inputs {
    if {![llength $files]} {
        fail "no $key given"
    }
    foreach file $files {
        if {![file readable $file]} {
            fail "$key $file is missing"
        }
    }
}
if {[llength $problems]} {
    finish
}
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach file [dict get $inputs liberty] {
    if {[catch {read_liberty $file} message]} {
        stop "Liberty $file not read: $message"
    }
}

foreach file [list [dict get $inputs top_netlist] [dict get $inputs link_netlist]] {
    if {[catch {read_verilog $file} message]} {
        stop "netlist $file not read: $message"
    }
}
if {[catch {link_design $top_module} message] || ![sta::network_is_linked]} {
    stop "$top_module does not link: $message"
}

# Partition instances in the top
set partitions {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
    set child [$children next]
    if {[get_name [$child cell]] eq $partition_module} {
        lappend partitions $child
    }
}
$children finish
set partitions [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $partitions]
figure partitions [llength $partitions]
if {[llength $partitions] != $::env(FLAT_PARTITIONS)} {
    fail "[llength $partitions] instances of $partition_module in $top_module, expected $::env(FLAT_PARTITIONS)"
}
foreach partition $partitions {
    if {[$partition is_leaf]} {
        fail "[get_full_name $partition] is a leaf cell, not the partition's netlist"
    }
}

# Leaf cells the libraries do not know
set unknown 0
foreach cell [get_cells -hierarchical *] {
    if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
        if {[incr unknown] <= 5} {
            puts "flat_timing: no Liberty for [get_full_name $cell] ([get_name [$cell cell]])"
        }
    }
}
if {$unknown} {
    fail "$unknown leaf cells without a Liberty view"
}
if {[llength $problems]} {
    finish
}
elapsed link

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A SPEF that names pins or nets the netlist does not have is read with
# warnings only, so they are counted.
proc read_parasitics {label args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        stop "$label not read: $message"
    }
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings} {
        puts [join [lrange [split $text \n] 0 9] \n]
        fail "$label read with $warnings warnings"
    }
}

read_parasitics "top SPEF" [dict get $inputs top_spef]
foreach partition $partitions {
    set instance [get_full_name $partition]
    read_parasitics "SPEF of $instance" -path $instance [dict get $inputs link_spef]
}
elapsed parasitics

# A driver without a load has no net in the SPEF (unconnected scan ports,
# dummy clock loads), so only drivers with loads count as unannotated.
proc has_load {net} {
    set pins [$net connected_pin_iterator]
    set found 0
    while {!$found && [$pins has_next]} {
        set pin [$pins next]
        set found [expr {[$pin is_leaf] && [$pin is_load]}]
    }
    $pins finish
    return $found
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail "unannotated driver $name not found"
        continue
    }
    set net [$pin net]
    if {$net ne "NULL" && [has_load $net]} {
        lappend unannotated $name
    }
}
figure unannotated_nets [llength $unannotated]
if {[llength $unannotated]} {
    set listing [open $reports/unannotated.txt w]
    puts $listing [join $unannotated \n]
    close $listing
    stop "[llength $unannotated] loaded nets unannotated by the SPEF, first [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib sdc.tcl]

# The top's port budgets count from the mean arrival at the registers after
# the tree, so the clocks are propagated before the SDC is read.
set ::clock_tree_built 1

# The top's sign-off sees each partition as a macro, whose registers take no
# part in the mean that the top's port budgets refer to. Flattened, they would
# pull the reference register toward the partitions' tree, so all_registers
# leaves them out while the constraints are read.
set partition_prefixes {}
foreach partition $partitions {
    lappend partition_prefixes "[get_full_name $partition]/"
}
set ::top_registers_only 0
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set found [uplevel 1 [list ::sta::all_registers_flat {*}$args]]
    if {!$::top_registers_only} {
        return $found
    }
    set kept {}
    foreach object $found {
        set name [get_full_name $object]
        set inside 0
        foreach prefix $::partition_prefixes {
            if {[string first $prefix $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend kept $object
        }
    }
    return $kept
}

set ::top_registers_only 1
foreach file [dict get $inputs sdc] {
    if {[catch {source_constraints $file} message]} {
        stop "constraints $file: $message"
    }
}
set ::top_registers_only 0

# The top's constraints reach no SRAM, so the partition's derate of their
# typical-only views is repeated here.
foreach sram $srams {
    set cells [get_lib_cells -quiet */$sram]
    if {![llength $cells]} {
        fail "no Liberty cell $sram for the SRAM derate"
        continue
    }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
}
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
    puts "flat_timing: port delays of [lindex [split $key ,] 0] refer to [join [lrange [split $key ,] 1 end] ,]"
}
elapsed constraints

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e-3} {
        fail "no constrained $check path"
        continue
    }
    set total   [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    figure ${check}_wns_ns [ns $worst]
    figure ${check}_tns_ns [ns $total]
    figure ${check}_failing_endpoints $failing
    if {$worst < 0} {
        fail "$check slack [ns $worst] ns, $failing endpoints miss"
    }
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap input_pins} -digits 1 > $reports/$check.rpt
}
elapsed slack

# ----------------------------------------------------------------------------
# Paths across partition boundaries
# ----------------------------------------------------------------------------

proc boundary_pins {direction} {
    set pins {}
    foreach partition $::partitions {
        set iterator [$partition pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[sta::pin_direction $pin] eq $direction} {
                lappend pins $pin
            }
        }
        $iterator finish
    }
    return $pins
}

proc path_row {end} {
    set path  [$end path]
    set start [[$path start_path] pin]
    return [format "%10s  %-60s %s" [ns [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
}

set boundary_count 8
foreach {direction label} {input into output out_of} {
    set pins [boundary_pins $direction]
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -through $pins -path_delay $side \
                      -group_path_count $boundary_count -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail "no $check path $label the partitions"
            continue
        }
        figure boundary_${check}_${label}_ns [ns [[lindex $ends 0] slack]]
        puts "flat_timing: worst $check paths $label the partitions (ns, start, end)"
        foreach end $ends {
            puts "  [path_row $end]"
        }
        sta::redirect_file_begin $reports/boundary_${check}_${label}.rpt
        sta::report_path_ends [lrange $ends 0 2]
        sta::redirect_file_end
    }
}
elapsed boundary

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------

# The arrival of the rising edge midway between early and late, as the
# port budgets count it
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
        return {}
    }
    return [expr {([$early arrival] + [$late arrival]) / 2}]
}

proc clocked_by {pin name} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $name} {
            return 1
        }
    }
    return 0
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Register clock pins on the clock, by partition and for the top alone
set top_arrivals {}
set partition_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![clocked_by $pin $clock_name]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    set name [get_full_name $pin]
    set owner top
    foreach partition $partitions {
        set prefix [get_full_name $partition]/
        if {[string first $prefix $name] == 0} {
            set owner [get_full_name $partition]
            break
        }
    }
    if {$owner eq "top"} {
        lappend top_arrivals $time
    } else {
        dict lappend partition_arrivals $owner $time
    }
}
if {![llength $top_arrivals]} {
    stop "no register of the top on $clock_name has a clock arrival"
}
set top_mean [mean $top_arrivals]
figure insertion_ps top [ps $top_mean]
figure registers top [llength $top_arrivals]

# Port registers, found by fan-in and fan-out of the partition's PHY and AXI
# pins, whatever the mode's case analysis
set listing [open $reports/port_registers.txt w]
puts $listing [format "%-12s  %s" "offset (ps)" "clock pin"]
set widest 0.0
foreach partition $partitions {
    set instance [get_full_name $partition]
    set input_pins {}
    set output_pins {}
    set iterator [$partition pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        set port [$pin port_name]
        set matched 0
        foreach pattern $port_patterns {
            if {[string match $pattern $port]} { set matched 1 }
        }
        if {!$matched} continue
        switch [sta::pin_direction $pin] {
            input  { lappend input_pins $pin }
            output { lappend output_pins $pin }
        }
    }
    $iterator finish

    set clock_pins {}
    set ends {}
    if {[llength $input_pins]} {
        set ends [get_fanout -from $input_pins -endpoints_only -flat -trace_arcs all]
    }
    foreach pin $ends {
        set iterator [[$pin instance] pin_iterator]
        while {[$iterator has_next]} {
            set clock_pin [$iterator next]
            if {[get_property $clock_pin is_register_clock]} {
                dict set clock_pins $clock_pin 1
            }
        }
        $iterator finish
    }
    set starts {}
    if {[llength $output_pins]} {
        set starts [get_fanin -to $output_pins -startpoints_only -flat -trace_arcs all]
    }
    foreach pin $starts {
        if {[get_property $pin is_register_clock]} {
            dict set clock_pins $pin 1
        }
    }

    set offsets {}
    foreach pin [dict keys $clock_pins] {
        if {[string first $instance/ [get_full_name $pin]] != 0} continue
        set time [arrival $pin]
        if {$time eq ""} {
            fail "port register [get_full_name $pin] has no clock arrival"
            continue
        }
        set offset [expr {($time - $top_mean) * 1e12}]
        lappend offsets $offset
        puts $listing [format "%12.1f  %s" $offset [get_full_name $pin]]
    }
    if {![llength $offsets]} {
        fail "no port register found in $instance"
        continue
    }
    set low  [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    figure port_registers $instance [llength $offsets]
    figure port_offset_min_ps $instance [format %.1f $low]
    figure port_offset_max_ps $instance [format %.1f $high]
    figure port_offset_mean_ps $instance [format %.1f [mean $offsets]]
    figure insertion_ps $instance [ps [mean [dict get $partition_arrivals $instance]]]
    set worst [expr {max(abs($low), abs($high))}]
    set widest [expr {max($widest, $worst)}]
    if {$worst > $window_ps} {
        fail [format "port registers of %s from %.1f to %.1f ps of the top's mean, outside %.0f ps" \
                  $instance $low $high $window_ps]
    }
}
close $listing
figure port_window_ps [format %.1f $widest]
elapsed arrival

finish
