# ============================================================================
# d2d_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/d2d_top.limits.toml"
design  = "designs/d2d_top.json"

# Views of a trial partition elsewhere under build/ are named with
# -D link_results=FOLDER.
[vars]
link_results = "build/d2d_link/results/asap7/d2d_link/base"

[files]
synth = "build/d2d_top/results/asap7/d2d_top/base/1_2_yosys.v"
odb   = "build/d2d_top/results/asap7/d2d_top/base/6_final.odb"
gds   = "build/d2d_top/results/asap7/d2d_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Link partition and its memories
# ----------------------------------------------------------------------------

[[macro]]
name = "d2d_link"
lef  = "$link_results/d2d_link.lef"
gds  = "$link_results/6_final.gds"
lib  = { slow = "$link_results/d2d_link_slow.lib", fast = "$link_results/d2d_link_fast.lib", typical = "$link_results/d2d_link_typical.lib" }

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
# Power
# ----------------------------------------------------------------------------
#
# Micro-bumps on a 40 um grid (columns from x = 25 um, rows at y = 30, 70
# and 110 um), VDD and VSS alternating along both. Each bump feeds the M9
# strap of its net under its 16 um pad at three points.

[power]
sources.VDD = [
    ["M9", 21.8, 24.0], ["M9", 21.8, 30.0], ["M9", 21.8, 36.0],
    ["M9", 101.8, 24.0], ["M9", 101.8, 30.0], ["M9", 101.8, 36.0],
    ["M9", 181.8, 24.0], ["M9", 181.8, 30.0], ["M9", 181.8, 36.0],
    ["M9", 261.8, 24.0], ["M9", 261.8, 30.0], ["M9", 261.8, 36.0],
    ["M9", 341.8, 24.0], ["M9", 341.8, 30.0], ["M9", 341.8, 36.0],
    ["M9", 421.8, 24.0], ["M9", 421.8, 30.0], ["M9", 421.8, 36.0],
    ["M9", 501.8, 24.0], ["M9", 501.8, 30.0], ["M9", 501.8, 36.0],
    ["M9", 581.8, 24.0], ["M9", 581.8, 30.0], ["M9", 581.8, 36.0],
    ["M9", 661.8, 24.0], ["M9", 661.8, 30.0], ["M9", 661.8, 36.0],
    ["M9", 741.8, 24.0], ["M9", 741.8, 30.0], ["M9", 741.8, 36.0],
    ["M9", 821.8, 24.0], ["M9", 821.8, 30.0], ["M9", 821.8, 36.0],
    ["M9", 901.8, 24.0], ["M9", 901.8, 30.0], ["M9", 901.8, 36.0],
    ["M9", 981.8, 24.0], ["M9", 981.8, 30.0], ["M9", 981.8, 36.0],
    ["M9", 61.8, 64.0], ["M9", 61.8, 70.0], ["M9", 61.8, 76.0],
    ["M9", 141.8, 64.0], ["M9", 141.8, 70.0], ["M9", 141.8, 76.0],
    ["M9", 221.8, 64.0], ["M9", 221.8, 70.0], ["M9", 221.8, 76.0],
    ["M9", 301.8, 64.0], ["M9", 301.8, 70.0], ["M9", 301.8, 76.0],
    ["M9", 381.8, 64.0], ["M9", 381.8, 70.0], ["M9", 381.8, 76.0],
    ["M9", 461.8, 64.0], ["M9", 461.8, 70.0], ["M9", 461.8, 76.0],
    ["M9", 541.8, 64.0], ["M9", 541.8, 70.0], ["M9", 541.8, 76.0],
    ["M9", 621.8, 64.0], ["M9", 621.8, 70.0], ["M9", 621.8, 76.0],
    ["M9", 701.8, 64.0], ["M9", 701.8, 70.0], ["M9", 701.8, 76.0],
    ["M9", 781.8, 64.0], ["M9", 781.8, 70.0], ["M9", 781.8, 76.0],
    ["M9", 861.8, 64.0], ["M9", 861.8, 70.0], ["M9", 861.8, 76.0],
    ["M9", 941.8, 64.0], ["M9", 941.8, 70.0], ["M9", 941.8, 76.0],
    ["M9", 21.8, 104.0], ["M9", 21.8, 110.0], ["M9", 21.8, 116.0],
    ["M9", 101.8, 104.0], ["M9", 101.8, 110.0], ["M9", 101.8, 116.0],
    ["M9", 181.8, 104.0], ["M9", 181.8, 110.0], ["M9", 181.8, 116.0],
    ["M9", 261.8, 104.0], ["M9", 261.8, 110.0], ["M9", 261.8, 116.0],
    ["M9", 341.8, 104.0], ["M9", 341.8, 110.0], ["M9", 341.8, 116.0],
    ["M9", 421.8, 104.0], ["M9", 421.8, 110.0], ["M9", 421.8, 116.0],
    ["M9", 501.8, 104.0], ["M9", 501.8, 110.0], ["M9", 501.8, 116.0],
    ["M9", 581.8, 104.0], ["M9", 581.8, 110.0], ["M9", 581.8, 116.0],
    ["M9", 661.8, 104.0], ["M9", 661.8, 110.0], ["M9", 661.8, 116.0],
    ["M9", 741.8, 104.0], ["M9", 741.8, 110.0], ["M9", 741.8, 116.0],
    ["M9", 821.8, 104.0], ["M9", 821.8, 110.0], ["M9", 821.8, 116.0],
    ["M9", 901.8, 104.0], ["M9", 901.8, 110.0], ["M9", 901.8, 116.0],
    ["M9", 981.8, 104.0], ["M9", 981.8, 110.0], ["M9", 981.8, 116.0],
]
sources.VSS = [
    ["M9", 68.2, 24.0], ["M9", 68.2, 30.0], ["M9", 68.2, 36.0],
    ["M9", 148.2, 24.0], ["M9", 148.2, 30.0], ["M9", 148.2, 36.0],
    ["M9", 228.2, 24.0], ["M9", 228.2, 30.0], ["M9", 228.2, 36.0],
    ["M9", 308.2, 24.0], ["M9", 308.2, 30.0], ["M9", 308.2, 36.0],
    ["M9", 388.2, 24.0], ["M9", 388.2, 30.0], ["M9", 388.2, 36.0],
    ["M9", 468.2, 24.0], ["M9", 468.2, 30.0], ["M9", 468.2, 36.0],
    ["M9", 548.2, 24.0], ["M9", 548.2, 30.0], ["M9", 548.2, 36.0],
    ["M9", 628.2, 24.0], ["M9", 628.2, 30.0], ["M9", 628.2, 36.0],
    ["M9", 708.2, 24.0], ["M9", 708.2, 30.0], ["M9", 708.2, 36.0],
    ["M9", 788.2, 24.0], ["M9", 788.2, 30.0], ["M9", 788.2, 36.0],
    ["M9", 868.2, 24.0], ["M9", 868.2, 30.0], ["M9", 868.2, 36.0],
    ["M9", 948.2, 24.0], ["M9", 948.2, 30.0], ["M9", 948.2, 36.0],
    ["M9", 28.2, 64.0], ["M9", 28.2, 70.0], ["M9", 28.2, 76.0],
    ["M9", 108.2, 64.0], ["M9", 108.2, 70.0], ["M9", 108.2, 76.0],
    ["M9", 188.2, 64.0], ["M9", 188.2, 70.0], ["M9", 188.2, 76.0],
    ["M9", 268.2, 64.0], ["M9", 268.2, 70.0], ["M9", 268.2, 76.0],
    ["M9", 348.2, 64.0], ["M9", 348.2, 70.0], ["M9", 348.2, 76.0],
    ["M9", 428.2, 64.0], ["M9", 428.2, 70.0], ["M9", 428.2, 76.0],
    ["M9", 508.2, 64.0], ["M9", 508.2, 70.0], ["M9", 508.2, 76.0],
    ["M9", 588.2, 64.0], ["M9", 588.2, 70.0], ["M9", 588.2, 76.0],
    ["M9", 668.2, 64.0], ["M9", 668.2, 70.0], ["M9", 668.2, 76.0],
    ["M9", 748.2, 64.0], ["M9", 748.2, 70.0], ["M9", 748.2, 76.0],
    ["M9", 828.2, 64.0], ["M9", 828.2, 70.0], ["M9", 828.2, 76.0],
    ["M9", 908.2, 64.0], ["M9", 908.2, 70.0], ["M9", 908.2, 76.0],
    ["M9", 988.2, 64.0], ["M9", 988.2, 70.0], ["M9", 988.2, 76.0],
    ["M9", 68.2, 104.0], ["M9", 68.2, 110.0], ["M9", 68.2, 116.0],
    ["M9", 148.2, 104.0], ["M9", 148.2, 110.0], ["M9", 148.2, 116.0],
    ["M9", 228.2, 104.0], ["M9", 228.2, 110.0], ["M9", 228.2, 116.0],
    ["M9", 308.2, 104.0], ["M9", 308.2, 110.0], ["M9", 308.2, 116.0],
    ["M9", 388.2, 104.0], ["M9", 388.2, 110.0], ["M9", 388.2, 116.0],
    ["M9", 468.2, 104.0], ["M9", 468.2, 110.0], ["M9", 468.2, 116.0],
    ["M9", 548.2, 104.0], ["M9", 548.2, 110.0], ["M9", 548.2, 116.0],
    ["M9", 628.2, 104.0], ["M9", 628.2, 110.0], ["M9", 628.2, 116.0],
    ["M9", 708.2, 104.0], ["M9", 708.2, 110.0], ["M9", 708.2, 116.0],
    ["M9", 788.2, 104.0], ["M9", 788.2, 110.0], ["M9", 788.2, 116.0],
    ["M9", 868.2, 104.0], ["M9", 868.2, 110.0], ["M9", 868.2, 116.0],
    ["M9", 948.2, 104.0], ["M9", 948.2, 110.0], ["M9", 948.2, 116.0],
]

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
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "presetn"]
reason = "raw resets, asserted asynchronously and released through two-stage synchronizers in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request", "u_core_regs.acknowledge"]
reason = "request and acknowledge toggles of the configuration and snapshot handshakes between apb_clk and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_addr", "u_apb_regs.request_wdata", "u_apb_regs.request_write"]
reason = "held by the APB side from the request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.read_data"]
reason = "status snapshot, held by the core side from the acknowledge toggle until the next request"

[[crossing]]
scheme = "other"
from   = ["g_link[*].u_link.err_event"]
reason = "err_event leaves a register on core_clk inside the partition, and the register slice samples it on core_clk; the hardened partition is seen only through its timing view, which times these paths"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the two low address bits select nothing"
