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
# M7 is almost free of signals in the top (0.02% of its tracks in the global
# route of run 014), so its stripes stand at 2.7 um and feed the partitions'
# M6 pins at every crossing. M8 and M9 straps are 2 um wide, the deck's
# widest, at 1 um spacing.
#
# The bumps stand on a 40 um grid, columns from x = 25 um and rows from
# y = 30 um, with VDD and VSS alternating along both. M9 straps alternate
# VDD and VSS at 3 um, with VDD centers at x = 3 + 6k um, so two or three
# straps of each net lie under every bump's 16 um pad. The sign-off's
# sources in signoff/d2d_top.toml follow this pattern.

set m9_width       2.0
set m9_pitch       6.0
set first_vdd_x    3.0

# The stripe offset locates the first VDD strap's edge.
set core_west [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m9_offset [expr {$first_vdd_x - $m9_width / 2.0 - $core_west}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch \
    -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays between these layers break the deck's cut spacing of
# 45 nm, so the arrays are laid at 80 nm, its densest legal pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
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
add_pdn_connect -grid links -layers {M6 M7} -cut_pitch {0.08 0.08}
