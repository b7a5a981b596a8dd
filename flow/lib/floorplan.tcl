# ============================================================================
# floorplan.tcl : macro, blockage and pin placement procedures
# ============================================================================

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Macro queries
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

# Macros that share the net on one pin (an address bit) form one memory.
proc group_by_net {instances pin_name} {
    set groups [dict create]
    foreach inst $instances {
        set net [[$inst findITerm $pin_name] getNet]
        dict lappend groups [$net getName] $inst
    }
    return [dict values $groups]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# The SRAM pins lie on M4 at multiples of the M4 track pitch from the
# macro's origin, so an origin on that pitch puts every pin on a track.
proc snap_down_to_track {layer_name y} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set index [expr {int(floor([ord::microns_to_dbu $y] / double($step)))}]
    return [microns [expr {$index * $step}]]
}

# Stacks macros downward from top with their pin edge on pin_x. In R0 the
# pins face west, in MY they face east. Returns the y below the last one.
proc stack_column {instances pin_x top orient gap} {
    set y $top
    foreach inst $instances {
        lassign [macro_size $inst] width height
        set y [snap_down_to_track M4 [expr {$y - $height}]]
        set x [expr {$orient eq "MY" ? $pin_x - $width : $pin_x}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        set y [expr {$y - $gap}]
    }
    return $y
}

proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc snap_to_track {layer_name x} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    set index [expr {round(([ord::microns_to_dbu $x] - $origin) / double($step))}]
    return [microns [expr {$origin + $index * $step}]]
}

proc edge_pin {port layer side x} {
    set die [[ord::get_db_block] getDieArea]
    set y [microns [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name $port -layer $layer -location [list [snap_to_track $layer $x] $y] \
        -pin_size [list $width 0.384] -force_to_die_boundary
}

# Spreads the ports evenly from x = first to x = last on the south or north
# edge, on tracks of a vertical layer.
proc pin_row {ports layer side first last} {
    set count [llength $ports]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1.0) : 0.0}]
    set index 0
    foreach port $ports {
        edge_pin $port $layer $side [expr {$first + $index * $step}]
        incr index
    }
}
