# ============================================================================
# pdn_vias.tcl : d2d_link macro supply vias of legal M4 height
# ============================================================================
#
# The queue macros' M4 supply pins are 96 nm tall, and pdngen's vias from the
# wide M5 stripes fill the whole crossing. A lone M4 shape 48 or 96 nm tall
# breaks M4.W.3 in the GDS, where the macros have no drawn pins. Each such
# via is replaced by one of 72 nm of M4 inside the pin, with a single cut
# centered in it and M5 cut to the cut's size.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m4    [$tech findLayer M4]
set v4    [$tech findLayer V4]
set m5    [$tech findLayer M5]
set grid  [ord::microns_to_dbu 0.024]
set m4_height [expr {3 * $grid}]

proc layer_box {via layer} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            return $box
        }
    }
    return ""
}

# M4 shapes of the macros' supply pins on a net, in the block's coordinates
proc macro_supply_shapes {block net_name layer} {
    set shapes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set orient [$inst getOrient]
        if {$orient ni {R0 MY}} {
            error "pdn_vias: [$inst getName] is placed $orient"
        }
        set bbox [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $layer} {
                        continue
                    }
                    set y0 [expr {[$bbox yMin] + [$box yMin]}]
                    set y1 [expr {[$bbox yMin] + [$box yMax]}]
                    if {$orient eq "R0"} {
                        set x0 [expr {[$bbox xMin] + [$box xMin]}]
                        set x1 [expr {[$bbox xMin] + [$box xMax]}]
                    } else {
                        set x0 [expr {[$bbox xMax] - [$box xMax]}]
                        set x1 [expr {[$bbox xMax] - [$box xMin]}]
                    }
                    lappend shapes [list $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    return $shapes
}

proc even_height {height grid} {
    return [expr {$height % $grid == 0 && ($height / $grid) % 2 == 0}]
}

set replaced 0
set new_vias {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins [macro_supply_shapes $block $net_name $m4]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
                continue
            }
            set via [$sbox getBlockVia]
            set m4_box [layer_box $via $m4]
            if {$m4_box eq "" || [layer_box $via $v4] eq ""} {
                continue
            }
            set height [expr {[$m4_box yMax] - [$m4_box yMin]}]
            if {![even_height $height $grid]} {
                continue
            }

            # Origin and M4 extent of the via in the block
            lassign [$sbox getViaXY] origin_x origin_y
            set bottom [expr {$origin_y + [$m4_box yMin]}]
            set top    [expr {$origin_y + [$m4_box yMax]}]
            set x      [expr {$origin_x + ([$m4_box xMin] + [$m4_box xMax]) / 2}]

            set pin ""
            foreach shape $pins {
                lassign $shape px0 py0 px1 py1
                if {$px0 <= $x && $x <= $px1 && $py0 <= $bottom && $top <= $py1} {
                    set pin $shape
                    break
                }
            }
            if {$pin eq ""} {
                error "pdn_vias: no macro pin under the via at ($x, $bottom) on $net_name"
            }
            lassign $pin px0 py0 px1 py1

            # 72 nm of M4 inside the pin, overlapping the stripe's part of it
            if {$bottom > $py0} {
                set new_bottom [expr {$py1 - $m4_height}]
            } else {
                set new_bottom $py0
            }
            set new_top [expr {$new_bottom + $m4_height}]
            set cut_bottom [expr {$new_bottom + $grid}]
            set cut_top    [expr {$cut_bottom + $grid}]
            if {$cut_bottom < $bottom || $cut_top > $top} {
                error "pdn_vias: the cut at $cut_bottom to $cut_top leaves the stripe's crossing on $net_name"
            }

            set x0 [expr {$origin_x + [$m4_box xMin]}]
            set x1 [expr {$origin_x + [$m4_box xMax]}]
            set width [expr {$x1 - $x0}]
            set name [format "pwr_via4_5_%d_%d_%d" $width [expr {$new_bottom - $origin_y}] [expr {$cut_bottom - $origin_y}]]
            if {![dict exists $new_vias $name]} {
                set new_via [odb::dbVia_create $block $name]
                set half [expr {$width / 2}]
                set low  [expr {$new_bottom - $origin_y}]
                set cut  [expr {$cut_bottom - $origin_y}]
                odb::dbBox_create $new_via $m4 -$half $low $half [expr {$low + $m4_height}]
                odb::dbBox_create $new_via $v4 -$half $cut $half [expr {$cut + $grid}]
                odb::dbBox_create $new_via $m5 -$half $cut $half [expr {$cut + $grid}]
                dict set new_vias $name $new_via
            }
            set center_x [expr {($x0 + $x1) / 2}]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire [dict get $new_vias $name] $center_x $origin_y STRIPE
            incr replaced
        }
    }
}
puts "pdn_vias: $replaced vias to macro pins replaced by [dict size $new_vias] kinds with 72 nm of M4"
