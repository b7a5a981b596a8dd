# ============================================================================
# flat_spef_cut.tcl : partition SPEF without its clock tree nets
# ============================================================================
#
# Copies the SPEF named by CASE_SPEF to CASE_OUT without the D_NET sections
# of the clock tree's nets (clknet_*), as an extraction that lost them would
# leave it. Flat timing must fail on it for unannotated nets. Runs in tclsh.

set source [open $::env(CASE_SPEF) r]
set target [open $::env(CASE_OUT) w]

# Name map indices of the clock tree nets
set clock_nets {}
set skipping 0
set removed 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*(\d+) clknet_} $line -> index]} {
        dict set clock_nets *$index 1
    } elseif {[regexp {^\*D_NET (\S+) } $line -> net]} {
        set skipping [expr {[dict exists $clock_nets $net] || [string match clknet_* $net]}]
        incr removed $skipping
    }
    if {!$skipping} {
        puts $target $line
    }
    if {$skipping && $line eq "*END"} {
        set skipping 0
    }
}
close $source
close $target

puts "flat_spef_cut: $removed clock tree nets removed"
if {!$removed} {
    puts stderr "flat_spef_cut: no clock tree net in $::env(CASE_SPEF)"
    exit 1
}
