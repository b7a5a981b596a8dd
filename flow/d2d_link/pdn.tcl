# ============================================================================
# pdn.tcl : d2d_link power grid, M1 to M6
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
#
# Supply pins are the M6 straps, which the top reaches from M7.

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Row ends beside the macros
#
# Rows that stop at a macro column's halo can end up to 5 um from the
# nearest stripe, and the clock buffers of the macros stand at these row
# ends. A clock leaf buffer there lost 5.5 mV on the rails. So one more pair
# runs just inside the row ends on either side of each macro column, where
# the column does not meet the core's edge. On the east side a pair 0.068 um
# inside left a rail unjoined in the drop estimate (3.75 mV at a clock leaf
# buffer), so that pair stands 0.24 um inside.

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set halo       [ord::microns_to_dbu 1.08]
set west_gap   [ord::microns_to_dbu 0.068]
set east_gap   [ord::microns_to_dbu 0.24]
set pair_width [ord::microns_to_dbu [expr {0.12 + 0.072 + 0.12}]]

set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west [$box xMin]
    set east [$box xMax]
    set merged {}
    foreach column $columns {
        lassign $column column_west column_east
        if {$column_east < $west || $column_west > $east} {
            lappend merged $column
        } else {
            set west [expr {min($west, $column_west)}]
            set east [expr {max($east, $column_east)}]
        }
    }
    set columns [lappend merged [list $west $east]]
}

foreach column [lsort -integer -index 0 $columns] {
    lassign $column west east
    foreach x [list [expr {$west - $halo - $west_gap - $pair_width}] [expr {$east + $halo + $east_gap}]] {
        if {$x < [$core xMin] || $x + $pair_width > [$core xMax]} {
            continue
        }
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
            -offset [ord::dbu_to_microns [expr {$x - [$core xMin]}]] -number_of_straps 1
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Queue grid
# ----------------------------------------------------------------------------
#
# The queue macros' straps run east to west on M4, and each macro draws 7.7
# to 9.2 mW. Wide M5 stripes cross them, so that the vias to M4 and M6 get
# more cuts. The drop analysis draws a macro's current at the middle of its
# straps, so the offset puts one pair astride the middle of the AW and AR
# macros.

define_pdn_grid -name queues -voltage_domains CORE -macro -orient {R0 MY} \
    -halo {1.08 1.08 1.08 1.08} -cells {fakeregfile_128x64 fakeregfile_32x46}

add_pdn_stripe -grid queues -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 1.1
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}

# ----------------------------------------------------------------------------
# Replay grid
# ----------------------------------------------------------------------------
#
# The replay macro keeps narrow stripes, which leave its M5 tracks to signals.
# Its grid halo is 0.6 um to the north and south, below the rows' 1.08 um.
# With the full halo the core stripes stopped short of the first rail beyond
# the macro, which was then fed only from the rail's far end, 33 um away.

define_pdn_grid -name replay -voltage_domains CORE -macro -orient {R0 MY} \
    -halo {1.08 0.6 1.08 0.6} -cells {fakeram7_64x256}

add_pdn_stripe -grid replay -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid replay -layers {M4 M5}
add_pdn_connect -grid replay -layers {M5 M6}
