# ============================================================================
# clock.tcl : SRAM clock pins around clock tree synthesis
# ============================================================================
#
# The tree builder would put every SRAM clock pin on a macro tree of its
# own, which clocks the SRAMs well ahead of their flops. The pins are taken
# off before the tree is built and put back on the leaf net of the nearest
# flop that shared their clock net.

set ::sram_clock_partners {}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_register_clock {net origin_x origin_y} {
    set best ""
    set best_distance inf
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![$iterm isClocked]} {
            continue
        }
        lassign [box_center [$inst getBBox]] x y
        set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $iterm
        }
    }
    return $best
}

proc detach_sram_clocks {} {
    set ::sram_clock_partners {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![$iterm isClocked]} {
                continue
            }
            set partner [nearest_register_clock $net {*}[box_center [$iterm getBBox]]]
            if {$partner eq ""} {
                error "detach_sram_clocks: no register shares [$net getName] with [$inst getName]"
            }
            lappend ::sram_clock_partners [list $iterm $partner]
            $iterm disconnect
        }
    }
    puts "detach_sram_clocks: [llength $::sram_clock_partners] SRAM clock pins detached"
}

proc attach_sram_clocks {} {
    foreach pair $::sram_clock_partners {
        lassign $pair iterm partner
        $iterm connect [$partner getNet]
    }
    puts "attach_sram_clocks: [llength $::sram_clock_partners] SRAM clock pins on register leaves"
}
