# ============================================================================
# place_unmatched.sdc : partition constraints naming a missing port
# ============================================================================

source constraints/d2d_link.sdc

# The partition has no write user signal.
set_output_delay -clock core_clk -max 470 [get_ports axi_wuser*]
