# ============================================================================
# handoff.tcl : netlist, parasitics and mode constraints for hand-off
# ============================================================================
#
# Run once for the netlist (HANDOFF_VIEW=netlist), once for the parasitics
# where they are extracted here, and once for each mode, because a second
# reading of the constraints would replace port delays that carry a
# reference pin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design  $::env(DESIGN_NAME)
set view    $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_ODB)

# The clock tree builder escapes the slashes of names under kept modules,
# while sign-off's netlist and parasitics carry them plain. Plain names are
# written, so that every view names a net as sign-off's parasitics do.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {$view eq "netlist"} {
    write_verilog -remove_cells [find_physical_only_masters] $out_dir/$design.v
    exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
#
# Used only where the level has no sign-off run. The kit's rules have one
# corner, so the one extraction serves every corner.

if {$view eq "parasitics"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out_dir/$design.raw.spef

    # Some flat net names hold '/', so the file declares '|' as its divider,
    # as sign-off's does, and no reader splits those names.
    set raw    [open $out_dir/$design.raw.spef]
    set output [open $out_dir/$design.spef w]
    while {[gets $raw line] >= 0} {
        puts $output [expr {$line eq "*DIVIDER /" ? "*DIVIDER |" : $line}]
    }
    close $raw
    close $output
    file delete $out_dir/$design.raw.spef
    exit
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
#
# The port budgets count from the register nearest the mean clock arrival.
# All three corners are loaded with their extracted parasitics, so the
# reference written out is the one register nearest the mean at every
# corner.

foreach corner $::env(CORNERS) {
    set spef $out_dir/${design}_$corner.spef
    if {![file exists $spef]} {
        error "no parasitics for corner $corner: $spef"
    }

    # Sign-off writes '|' as the divider, and the session takes the file's
    # divider while it is read, as sign-off does.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}

# The flow's reference offsets and PHY hold margin stay out, so the
# budgets are written as sign-off times them.
unset -nocomplain ::env(FLOW_REFERENCE_OFFSETS) ::env(PHY_HOLD_MARGIN)

set ::clock_tree_built 1
source_constraints $::env(HANDOFF_CONSTRAINTS)/${design}_$view.sdc
set_propagated_clock [all_clocks]

report_parasitic_annotation
write_sdc -no_timestamp $out_dir/${design}_$view.sdc
