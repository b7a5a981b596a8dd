# ============================================================================
# chains.tcl : d2d_top scan chains after global placement
# ============================================================================

source $::env(FLOW_LIB)/scan.tcl

# Chains 0 to 79 belong to the partitions. The top's own flops take the last
# eight, one of them on the APB clock. Synchronizer stages stay together.
stitch_scan_chains scan_in scan_out {80 81 82 83 84 85 86 87} {clk 7 pclk 1} {^(.+)/stage\\\[} \
    $::env(REPORTS_DIR)/scan_chains.txt
