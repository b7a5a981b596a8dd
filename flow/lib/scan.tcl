# ============================================================================
# scan.tcl : swap of plain flip-flops for scan flip-flops
# ============================================================================

# Every DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and Vt,
# under the same name, with SE on the scan enable. ASAP7 scan flops have
# only QN, like the flops they replace. The masters differ in their pins, so
# each flop is rebuilt rather than swapped. Until the chains are stitched,
# SI takes the flop's own QN, so that a shift holds its state.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        set plain_master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(S?[LR])$} $plain_master -> edge drive flavor]} {
            continue
        }
        set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
        if {$scan_master eq "NULL"} {
            error "swap_scan_flops: no scan flop for $plain_master"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        set hold_net [expr {[dict get $nets QN] ne "NULL" ? [dict get $nets QN] : [dict get $nets D]}]
        [$scan_inst findITerm SI] connect $hold_net
        incr swapped
    }

    puts "swap_scan_flops: $swapped flip-flops swapped"
    return $swapped
}
