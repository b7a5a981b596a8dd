# ============================================================================
# d2d_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/d2d_top.limits.toml"
design  = "designs/d2d_top.json"

[files]
synth = "build/d2d_top/results/asap7/d2d_top/base/1_2_yosys.v"
odb   = "build/d2d_top/results/asap7/d2d_top/base/6_final.odb"
gds   = "build/d2d_top/results/asap7/d2d_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Link partition and its memories
# ----------------------------------------------------------------------------

[[macro]]
name = "d2d_link"
lef  = "build/d2d_link/results/asap7/d2d_link/base/d2d_link.lef"
gds  = "build/d2d_link/results/asap7/d2d_link/base/6_final.gds"
lib  = { slow = "build/d2d_link/results/asap7/d2d_link/base/d2d_link_slow.lib", fast = "build/d2d_link/results/asap7/d2d_link/base/d2d_link_fast.lib" }

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/macros/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/d2d_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's modes
# ----------------------------------------------------------------------------
#
# The specification budgets PHY, AXI and APB in mode func and scan in mode
# shift. The other mode keeps the same budgets, and scan ports in mode func
# take 100 ps, which leaves most of the period to the partition.

[[timing.port]]
name      = "phy_*"
modes     = ["shift"]
input_ns  = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and chained after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "presetn"]
reason = "in shift the reset synchronizers are scan flip-flops on the shift clock, and the resets are held inactive"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "presetn"]
reason = "raw resets, asserted asynchronously and released through two-stage synchronizers in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["request"]
reason = "APB to core request toggle of the configuration handshake"

[[crossing]]
scheme = "qualified"
from   = ["request_addr", "request_wdata", "request_write"]
reason = "held by the APB side from the request toggle until its acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["acknowledge"]
reason = "core to APB acknowledge toggle of the configuration and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from   = ["read_data"]
reason = "status snapshot, held by the core side from the acknowledge toggle until the next request"
