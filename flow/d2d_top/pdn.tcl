# ============================================================================
# pdn.tcl : d2d_top power grid, M1 to M9
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
#
# Cells in the strips and channels take the partitions' rail and stripe
# pattern. M7 crosses the whole block, M8 and M9 carry the power from the
# bumps, and the supply pins are the M9 straps.
#
# The bumps stand on a 40 um grid, columns from x = 25 um and rows from
# y = 30 um, with VDD and VSS alternating along both. Every column has bumps
# of both nets, so a VDD strap 3.2 um west and a VSS strap 3.2 um east of
# the bump's center run on M9 under each column, inside its 16 um pad.

set bump_pitch       40.0
set first_bump_x     25.0
set m9_width         1.6
set m9_half_distance 3.2

# The stripe offset locates the first strap's center line.
set core_west  [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m9_offset  [expr {$first_bump_x - $m9_half_distance - $core_west}]
set m9_spacing [expr {2.0 * $m9_half_distance - $m9_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch \
    -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays between these layers break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
#
# Each partition's supply pins are its M6 straps, reached from the M7
# stripes that cross it.

define_pdn_grid -name links -voltage_domains CORE -macro -cells d2d_link \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid links -layers {M6 M7} -cut_pitch {0.34 0.08}
