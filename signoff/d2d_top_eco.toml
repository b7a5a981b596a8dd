# ============================================================================
# d2d_top_eco.toml : unchanged top with the SEC-DED partition
# ============================================================================

include = "signoff/d2d_top.limits.toml"
design  = "designs/d2d_top_eco.json"

# The frozen top's netlist and layout, its GDS streamed again with the
# changed partition, whose views and GDS are named by link_results and whose
# own sign-off is named by link_report.
[vars]
link_results = "build/eco/d2d_link/results/asap7/d2d_link/base"
link_report  = "build/signoff/d2d_link_eco/report.json"
top_results  = "build/d2d_top/results/asap7/d2d_top/base"
top_stream   = "build/eco/d2d_top/results/asap7/d2d_top/base"
source       = "build/eco/src"

[files]
synth = "$top_results/1_2_yosys.v"
odb   = "$top_stream/6_final.odb"
gds   = "$top_stream/6_final.gds"

# ----------------------------------------------------------------------------
# Link partition and its memories
# ----------------------------------------------------------------------------

[[macro]]
name   = "d2d_link"
lef    = "$link_results/d2d_link.lef"
gds    = "$link_results/6_final.gds"
lib    = { slow = "$link_results/d2d_link_slow.lib", fast = "$link_results/d2d_link_fast.lib", typical = "$link_results/d2d_link_typical.lib" }
report = "$link_report"

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["$source/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["$source/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["$source/rtl/macros/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Frozen top
# ----------------------------------------------------------------------------

[frozen]
start  = "$top_results/6_final.odb"
keep   = ["netlist", "ports", "placement", "pins", "pin_order", "outline"]
reason = "the change stays inside the partition, whose outline, pins and timing budgets are those of the frozen design"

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
# straps of its net that lie under its 16 um pad, at points 2 um apart.

[power]
# Sources below are written by scripts/bump_sources.py.
sources.VDD = [
    ["M9", 21.0, 23.0], ["M9", 21.0, 25.0], ["M9", 21.0, 27.0], ["M9", 21.0, 29.0], ["M9", 21.0, 31.0], ["M9", 21.0, 33.0], ["M9", 21.0, 35.0], ["M9", 21.0, 37.0],
    ["M9", 27.0, 23.0], ["M9", 27.0, 25.0], ["M9", 27.0, 27.0], ["M9", 27.0, 29.0], ["M9", 27.0, 31.0], ["M9", 27.0, 33.0], ["M9", 27.0, 35.0], ["M9", 27.0, 37.0],
    ["M9", 99.0, 23.0], ["M9", 99.0, 25.0], ["M9", 99.0, 27.0], ["M9", 99.0, 29.0], ["M9", 99.0, 31.0], ["M9", 99.0, 33.0], ["M9", 99.0, 35.0], ["M9", 99.0, 37.0],
    ["M9", 105.0, 23.0], ["M9", 105.0, 25.0], ["M9", 105.0, 27.0], ["M9", 105.0, 29.0], ["M9", 105.0, 31.0], ["M9", 105.0, 33.0], ["M9", 105.0, 35.0], ["M9", 105.0, 37.0],
    ["M9", 111.0, 23.0], ["M9", 111.0, 25.0], ["M9", 111.0, 27.0], ["M9", 111.0, 29.0], ["M9", 111.0, 31.0], ["M9", 111.0, 33.0], ["M9", 111.0, 35.0], ["M9", 111.0, 37.0],
    ["M9", 183.0, 23.0], ["M9", 183.0, 25.0], ["M9", 183.0, 27.0], ["M9", 183.0, 29.0], ["M9", 183.0, 31.0], ["M9", 183.0, 33.0], ["M9", 183.0, 35.0], ["M9", 183.0, 37.0],
    ["M9", 189.0, 23.0], ["M9", 189.0, 25.0], ["M9", 189.0, 27.0], ["M9", 189.0, 29.0], ["M9", 189.0, 31.0], ["M9", 189.0, 33.0], ["M9", 189.0, 35.0], ["M9", 189.0, 37.0],
    ["M9", 261.0, 23.0], ["M9", 261.0, 25.0], ["M9", 261.0, 27.0], ["M9", 261.0, 29.0], ["M9", 261.0, 31.0], ["M9", 261.0, 33.0], ["M9", 261.0, 35.0], ["M9", 261.0, 37.0],
    ["M9", 267.0, 23.0], ["M9", 267.0, 25.0], ["M9", 267.0, 27.0], ["M9", 267.0, 29.0], ["M9", 267.0, 31.0], ["M9", 267.0, 33.0], ["M9", 267.0, 35.0], ["M9", 267.0, 37.0],
    ["M9", 339.0, 23.0], ["M9", 339.0, 25.0], ["M9", 339.0, 27.0], ["M9", 339.0, 29.0], ["M9", 339.0, 31.0], ["M9", 339.0, 33.0], ["M9", 339.0, 35.0], ["M9", 339.0, 37.0],
    ["M9", 345.0, 23.0], ["M9", 345.0, 25.0], ["M9", 345.0, 27.0], ["M9", 345.0, 29.0], ["M9", 345.0, 31.0], ["M9", 345.0, 33.0], ["M9", 345.0, 35.0], ["M9", 345.0, 37.0],
    ["M9", 351.0, 23.0], ["M9", 351.0, 25.0], ["M9", 351.0, 27.0], ["M9", 351.0, 29.0], ["M9", 351.0, 31.0], ["M9", 351.0, 33.0], ["M9", 351.0, 35.0], ["M9", 351.0, 37.0],
    ["M9", 423.0, 23.0], ["M9", 423.0, 25.0], ["M9", 423.0, 27.0], ["M9", 423.0, 29.0], ["M9", 423.0, 31.0], ["M9", 423.0, 33.0], ["M9", 423.0, 35.0], ["M9", 423.0, 37.0],
    ["M9", 429.0, 23.0], ["M9", 429.0, 25.0], ["M9", 429.0, 27.0], ["M9", 429.0, 29.0], ["M9", 429.0, 31.0], ["M9", 429.0, 33.0], ["M9", 429.0, 35.0], ["M9", 429.0, 37.0],
    ["M9", 501.0, 23.0], ["M9", 501.0, 25.0], ["M9", 501.0, 27.0], ["M9", 501.0, 29.0], ["M9", 501.0, 31.0], ["M9", 501.0, 33.0], ["M9", 501.0, 35.0], ["M9", 501.0, 37.0],
    ["M9", 507.0, 23.0], ["M9", 507.0, 25.0], ["M9", 507.0, 27.0], ["M9", 507.0, 29.0], ["M9", 507.0, 31.0], ["M9", 507.0, 33.0], ["M9", 507.0, 35.0], ["M9", 507.0, 37.0],
    ["M9", 579.0, 23.0], ["M9", 579.0, 25.0], ["M9", 579.0, 27.0], ["M9", 579.0, 29.0], ["M9", 579.0, 31.0], ["M9", 579.0, 33.0], ["M9", 579.0, 35.0], ["M9", 579.0, 37.0],
    ["M9", 585.0, 23.0], ["M9", 585.0, 25.0], ["M9", 585.0, 27.0], ["M9", 585.0, 29.0], ["M9", 585.0, 31.0], ["M9", 585.0, 33.0], ["M9", 585.0, 35.0], ["M9", 585.0, 37.0],
    ["M9", 591.0, 23.0], ["M9", 591.0, 25.0], ["M9", 591.0, 27.0], ["M9", 591.0, 29.0], ["M9", 591.0, 31.0], ["M9", 591.0, 33.0], ["M9", 591.0, 35.0], ["M9", 591.0, 37.0],
    ["M9", 663.0, 23.0], ["M9", 663.0, 25.0], ["M9", 663.0, 27.0], ["M9", 663.0, 29.0], ["M9", 663.0, 31.0], ["M9", 663.0, 33.0], ["M9", 663.0, 35.0], ["M9", 663.0, 37.0],
    ["M9", 669.0, 23.0], ["M9", 669.0, 25.0], ["M9", 669.0, 27.0], ["M9", 669.0, 29.0], ["M9", 669.0, 31.0], ["M9", 669.0, 33.0], ["M9", 669.0, 35.0], ["M9", 669.0, 37.0],
    ["M9", 741.0, 23.0], ["M9", 741.0, 25.0], ["M9", 741.0, 27.0], ["M9", 741.0, 29.0], ["M9", 741.0, 31.0], ["M9", 741.0, 33.0], ["M9", 741.0, 35.0], ["M9", 741.0, 37.0],
    ["M9", 747.0, 23.0], ["M9", 747.0, 25.0], ["M9", 747.0, 27.0], ["M9", 747.0, 29.0], ["M9", 747.0, 31.0], ["M9", 747.0, 33.0], ["M9", 747.0, 35.0], ["M9", 747.0, 37.0],
    ["M9", 819.0, 23.0], ["M9", 819.0, 25.0], ["M9", 819.0, 27.0], ["M9", 819.0, 29.0], ["M9", 819.0, 31.0], ["M9", 819.0, 33.0], ["M9", 819.0, 35.0], ["M9", 819.0, 37.0],
    ["M9", 825.0, 23.0], ["M9", 825.0, 25.0], ["M9", 825.0, 27.0], ["M9", 825.0, 29.0], ["M9", 825.0, 31.0], ["M9", 825.0, 33.0], ["M9", 825.0, 35.0], ["M9", 825.0, 37.0],
    ["M9", 831.0, 23.0], ["M9", 831.0, 25.0], ["M9", 831.0, 27.0], ["M9", 831.0, 29.0], ["M9", 831.0, 31.0], ["M9", 831.0, 33.0], ["M9", 831.0, 35.0], ["M9", 831.0, 37.0],
    ["M9", 903.0, 23.0], ["M9", 903.0, 25.0], ["M9", 903.0, 27.0], ["M9", 903.0, 29.0], ["M9", 903.0, 31.0], ["M9", 903.0, 33.0], ["M9", 903.0, 35.0], ["M9", 903.0, 37.0],
    ["M9", 909.0, 23.0], ["M9", 909.0, 25.0], ["M9", 909.0, 27.0], ["M9", 909.0, 29.0], ["M9", 909.0, 31.0], ["M9", 909.0, 33.0], ["M9", 909.0, 35.0], ["M9", 909.0, 37.0],
    ["M9", 981.0, 23.0], ["M9", 981.0, 25.0], ["M9", 981.0, 27.0], ["M9", 981.0, 29.0], ["M9", 981.0, 31.0], ["M9", 981.0, 33.0], ["M9", 981.0, 35.0], ["M9", 981.0, 37.0],
    ["M9", 987.0, 23.0], ["M9", 987.0, 25.0], ["M9", 987.0, 27.0], ["M9", 987.0, 29.0], ["M9", 987.0, 31.0], ["M9", 987.0, 33.0], ["M9", 987.0, 35.0], ["M9", 987.0, 37.0],
    ["M9", 63.0, 63.0], ["M9", 63.0, 65.0], ["M9", 63.0, 67.0], ["M9", 63.0, 69.0], ["M9", 63.0, 71.0], ["M9", 63.0, 73.0], ["M9", 63.0, 75.0], ["M9", 63.0, 77.0],
    ["M9", 69.0, 63.0], ["M9", 69.0, 65.0], ["M9", 69.0, 67.0], ["M9", 69.0, 69.0], ["M9", 69.0, 71.0], ["M9", 69.0, 73.0], ["M9", 69.0, 75.0], ["M9", 69.0, 77.0],
    ["M9", 141.0, 63.0], ["M9", 141.0, 65.0], ["M9", 141.0, 67.0], ["M9", 141.0, 69.0], ["M9", 141.0, 71.0], ["M9", 141.0, 73.0], ["M9", 141.0, 75.0], ["M9", 141.0, 77.0],
    ["M9", 147.0, 63.0], ["M9", 147.0, 65.0], ["M9", 147.0, 67.0], ["M9", 147.0, 69.0], ["M9", 147.0, 71.0], ["M9", 147.0, 73.0], ["M9", 147.0, 75.0], ["M9", 147.0, 77.0],
    ["M9", 219.0, 63.0], ["M9", 219.0, 65.0], ["M9", 219.0, 67.0], ["M9", 219.0, 69.0], ["M9", 219.0, 71.0], ["M9", 219.0, 73.0], ["M9", 219.0, 75.0], ["M9", 219.0, 77.0],
    ["M9", 225.0, 63.0], ["M9", 225.0, 65.0], ["M9", 225.0, 67.0], ["M9", 225.0, 69.0], ["M9", 225.0, 71.0], ["M9", 225.0, 73.0], ["M9", 225.0, 75.0], ["M9", 225.0, 77.0],
    ["M9", 231.0, 63.0], ["M9", 231.0, 65.0], ["M9", 231.0, 67.0], ["M9", 231.0, 69.0], ["M9", 231.0, 71.0], ["M9", 231.0, 73.0], ["M9", 231.0, 75.0], ["M9", 231.0, 77.0],
    ["M9", 303.0, 63.0], ["M9", 303.0, 65.0], ["M9", 303.0, 67.0], ["M9", 303.0, 69.0], ["M9", 303.0, 71.0], ["M9", 303.0, 73.0], ["M9", 303.0, 75.0], ["M9", 303.0, 77.0],
    ["M9", 309.0, 63.0], ["M9", 309.0, 65.0], ["M9", 309.0, 67.0], ["M9", 309.0, 69.0], ["M9", 309.0, 71.0], ["M9", 309.0, 73.0], ["M9", 309.0, 75.0], ["M9", 309.0, 77.0],
    ["M9", 381.0, 63.0], ["M9", 381.0, 65.0], ["M9", 381.0, 67.0], ["M9", 381.0, 69.0], ["M9", 381.0, 71.0], ["M9", 381.0, 73.0], ["M9", 381.0, 75.0], ["M9", 381.0, 77.0],
    ["M9", 387.0, 63.0], ["M9", 387.0, 65.0], ["M9", 387.0, 67.0], ["M9", 387.0, 69.0], ["M9", 387.0, 71.0], ["M9", 387.0, 73.0], ["M9", 387.0, 75.0], ["M9", 387.0, 77.0],
    ["M9", 459.0, 63.0], ["M9", 459.0, 65.0], ["M9", 459.0, 67.0], ["M9", 459.0, 69.0], ["M9", 459.0, 71.0], ["M9", 459.0, 73.0], ["M9", 459.0, 75.0], ["M9", 459.0, 77.0],
    ["M9", 465.0, 63.0], ["M9", 465.0, 65.0], ["M9", 465.0, 67.0], ["M9", 465.0, 69.0], ["M9", 465.0, 71.0], ["M9", 465.0, 73.0], ["M9", 465.0, 75.0], ["M9", 465.0, 77.0],
    ["M9", 471.0, 63.0], ["M9", 471.0, 65.0], ["M9", 471.0, 67.0], ["M9", 471.0, 69.0], ["M9", 471.0, 71.0], ["M9", 471.0, 73.0], ["M9", 471.0, 75.0], ["M9", 471.0, 77.0],
    ["M9", 543.0, 63.0], ["M9", 543.0, 65.0], ["M9", 543.0, 67.0], ["M9", 543.0, 69.0], ["M9", 543.0, 71.0], ["M9", 543.0, 73.0], ["M9", 543.0, 75.0], ["M9", 543.0, 77.0],
    ["M9", 549.0, 63.0], ["M9", 549.0, 65.0], ["M9", 549.0, 67.0], ["M9", 549.0, 69.0], ["M9", 549.0, 71.0], ["M9", 549.0, 73.0], ["M9", 549.0, 75.0], ["M9", 549.0, 77.0],
    ["M9", 621.0, 63.0], ["M9", 621.0, 65.0], ["M9", 621.0, 67.0], ["M9", 621.0, 69.0], ["M9", 621.0, 71.0], ["M9", 621.0, 73.0], ["M9", 621.0, 75.0], ["M9", 621.0, 77.0],
    ["M9", 627.0, 63.0], ["M9", 627.0, 65.0], ["M9", 627.0, 67.0], ["M9", 627.0, 69.0], ["M9", 627.0, 71.0], ["M9", 627.0, 73.0], ["M9", 627.0, 75.0], ["M9", 627.0, 77.0],
    ["M9", 699.0, 63.0], ["M9", 699.0, 65.0], ["M9", 699.0, 67.0], ["M9", 699.0, 69.0], ["M9", 699.0, 71.0], ["M9", 699.0, 73.0], ["M9", 699.0, 75.0], ["M9", 699.0, 77.0],
    ["M9", 705.0, 63.0], ["M9", 705.0, 65.0], ["M9", 705.0, 67.0], ["M9", 705.0, 69.0], ["M9", 705.0, 71.0], ["M9", 705.0, 73.0], ["M9", 705.0, 75.0], ["M9", 705.0, 77.0],
    ["M9", 711.0, 63.0], ["M9", 711.0, 65.0], ["M9", 711.0, 67.0], ["M9", 711.0, 69.0], ["M9", 711.0, 71.0], ["M9", 711.0, 73.0], ["M9", 711.0, 75.0], ["M9", 711.0, 77.0],
    ["M9", 783.0, 63.0], ["M9", 783.0, 65.0], ["M9", 783.0, 67.0], ["M9", 783.0, 69.0], ["M9", 783.0, 71.0], ["M9", 783.0, 73.0], ["M9", 783.0, 75.0], ["M9", 783.0, 77.0],
    ["M9", 789.0, 63.0], ["M9", 789.0, 65.0], ["M9", 789.0, 67.0], ["M9", 789.0, 69.0], ["M9", 789.0, 71.0], ["M9", 789.0, 73.0], ["M9", 789.0, 75.0], ["M9", 789.0, 77.0],
    ["M9", 861.0, 63.0], ["M9", 861.0, 65.0], ["M9", 861.0, 67.0], ["M9", 861.0, 69.0], ["M9", 861.0, 71.0], ["M9", 861.0, 73.0], ["M9", 861.0, 75.0], ["M9", 861.0, 77.0],
    ["M9", 867.0, 63.0], ["M9", 867.0, 65.0], ["M9", 867.0, 67.0], ["M9", 867.0, 69.0], ["M9", 867.0, 71.0], ["M9", 867.0, 73.0], ["M9", 867.0, 75.0], ["M9", 867.0, 77.0],
    ["M9", 939.0, 63.0], ["M9", 939.0, 65.0], ["M9", 939.0, 67.0], ["M9", 939.0, 69.0], ["M9", 939.0, 71.0], ["M9", 939.0, 73.0], ["M9", 939.0, 75.0], ["M9", 939.0, 77.0],
    ["M9", 945.0, 63.0], ["M9", 945.0, 65.0], ["M9", 945.0, 67.0], ["M9", 945.0, 69.0], ["M9", 945.0, 71.0], ["M9", 945.0, 73.0], ["M9", 945.0, 75.0], ["M9", 945.0, 77.0],
    ["M9", 951.0, 63.0], ["M9", 951.0, 65.0], ["M9", 951.0, 67.0], ["M9", 951.0, 69.0], ["M9", 951.0, 71.0], ["M9", 951.0, 73.0], ["M9", 951.0, 75.0], ["M9", 951.0, 77.0],
    ["M9", 21.0, 103.0], ["M9", 21.0, 105.0], ["M9", 21.0, 107.0], ["M9", 21.0, 109.0], ["M9", 21.0, 111.0], ["M9", 21.0, 113.0], ["M9", 21.0, 115.0], ["M9", 21.0, 117.0],
    ["M9", 27.0, 103.0], ["M9", 27.0, 105.0], ["M9", 27.0, 107.0], ["M9", 27.0, 109.0], ["M9", 27.0, 111.0], ["M9", 27.0, 113.0], ["M9", 27.0, 115.0], ["M9", 27.0, 117.0],
    ["M9", 99.0, 103.0], ["M9", 99.0, 105.0], ["M9", 99.0, 107.0], ["M9", 99.0, 109.0], ["M9", 99.0, 111.0], ["M9", 99.0, 113.0], ["M9", 99.0, 115.0], ["M9", 99.0, 117.0],
    ["M9", 105.0, 103.0], ["M9", 105.0, 105.0], ["M9", 105.0, 107.0], ["M9", 105.0, 109.0], ["M9", 105.0, 111.0], ["M9", 105.0, 113.0], ["M9", 105.0, 115.0], ["M9", 105.0, 117.0],
    ["M9", 111.0, 103.0], ["M9", 111.0, 105.0], ["M9", 111.0, 107.0], ["M9", 111.0, 109.0], ["M9", 111.0, 111.0], ["M9", 111.0, 113.0], ["M9", 111.0, 115.0], ["M9", 111.0, 117.0],
    ["M9", 183.0, 103.0], ["M9", 183.0, 105.0], ["M9", 183.0, 107.0], ["M9", 183.0, 109.0], ["M9", 183.0, 111.0], ["M9", 183.0, 113.0], ["M9", 183.0, 115.0], ["M9", 183.0, 117.0],
    ["M9", 189.0, 103.0], ["M9", 189.0, 105.0], ["M9", 189.0, 107.0], ["M9", 189.0, 109.0], ["M9", 189.0, 111.0], ["M9", 189.0, 113.0], ["M9", 189.0, 115.0], ["M9", 189.0, 117.0],
    ["M9", 261.0, 103.0], ["M9", 261.0, 105.0], ["M9", 261.0, 107.0], ["M9", 261.0, 109.0], ["M9", 261.0, 111.0], ["M9", 261.0, 113.0], ["M9", 261.0, 115.0], ["M9", 261.0, 117.0],
    ["M9", 267.0, 103.0], ["M9", 267.0, 105.0], ["M9", 267.0, 107.0], ["M9", 267.0, 109.0], ["M9", 267.0, 111.0], ["M9", 267.0, 113.0], ["M9", 267.0, 115.0], ["M9", 267.0, 117.0],
    ["M9", 339.0, 103.0], ["M9", 339.0, 105.0], ["M9", 339.0, 107.0], ["M9", 339.0, 109.0], ["M9", 339.0, 111.0], ["M9", 339.0, 113.0], ["M9", 339.0, 115.0], ["M9", 339.0, 117.0],
    ["M9", 345.0, 103.0], ["M9", 345.0, 105.0], ["M9", 345.0, 107.0], ["M9", 345.0, 109.0], ["M9", 345.0, 111.0], ["M9", 345.0, 113.0], ["M9", 345.0, 115.0], ["M9", 345.0, 117.0],
    ["M9", 351.0, 103.0], ["M9", 351.0, 105.0], ["M9", 351.0, 107.0], ["M9", 351.0, 109.0], ["M9", 351.0, 111.0], ["M9", 351.0, 113.0], ["M9", 351.0, 115.0], ["M9", 351.0, 117.0],
    ["M9", 423.0, 103.0], ["M9", 423.0, 105.0], ["M9", 423.0, 107.0], ["M9", 423.0, 109.0], ["M9", 423.0, 111.0], ["M9", 423.0, 113.0], ["M9", 423.0, 115.0], ["M9", 423.0, 117.0],
    ["M9", 429.0, 103.0], ["M9", 429.0, 105.0], ["M9", 429.0, 107.0], ["M9", 429.0, 109.0], ["M9", 429.0, 111.0], ["M9", 429.0, 113.0], ["M9", 429.0, 115.0], ["M9", 429.0, 117.0],
    ["M9", 501.0, 103.0], ["M9", 501.0, 105.0], ["M9", 501.0, 107.0], ["M9", 501.0, 109.0], ["M9", 501.0, 111.0], ["M9", 501.0, 113.0], ["M9", 501.0, 115.0], ["M9", 501.0, 117.0],
    ["M9", 507.0, 103.0], ["M9", 507.0, 105.0], ["M9", 507.0, 107.0], ["M9", 507.0, 109.0], ["M9", 507.0, 111.0], ["M9", 507.0, 113.0], ["M9", 507.0, 115.0], ["M9", 507.0, 117.0],
    ["M9", 579.0, 103.0], ["M9", 579.0, 105.0], ["M9", 579.0, 107.0], ["M9", 579.0, 109.0], ["M9", 579.0, 111.0], ["M9", 579.0, 113.0], ["M9", 579.0, 115.0], ["M9", 579.0, 117.0],
    ["M9", 585.0, 103.0], ["M9", 585.0, 105.0], ["M9", 585.0, 107.0], ["M9", 585.0, 109.0], ["M9", 585.0, 111.0], ["M9", 585.0, 113.0], ["M9", 585.0, 115.0], ["M9", 585.0, 117.0],
    ["M9", 591.0, 103.0], ["M9", 591.0, 105.0], ["M9", 591.0, 107.0], ["M9", 591.0, 109.0], ["M9", 591.0, 111.0], ["M9", 591.0, 113.0], ["M9", 591.0, 115.0], ["M9", 591.0, 117.0],
    ["M9", 663.0, 103.0], ["M9", 663.0, 105.0], ["M9", 663.0, 107.0], ["M9", 663.0, 109.0], ["M9", 663.0, 111.0], ["M9", 663.0, 113.0], ["M9", 663.0, 115.0], ["M9", 663.0, 117.0],
    ["M9", 669.0, 103.0], ["M9", 669.0, 105.0], ["M9", 669.0, 107.0], ["M9", 669.0, 109.0], ["M9", 669.0, 111.0], ["M9", 669.0, 113.0], ["M9", 669.0, 115.0], ["M9", 669.0, 117.0],
    ["M9", 741.0, 103.0], ["M9", 741.0, 105.0], ["M9", 741.0, 107.0], ["M9", 741.0, 109.0], ["M9", 741.0, 111.0], ["M9", 741.0, 113.0], ["M9", 741.0, 115.0], ["M9", 741.0, 117.0],
    ["M9", 747.0, 103.0], ["M9", 747.0, 105.0], ["M9", 747.0, 107.0], ["M9", 747.0, 109.0], ["M9", 747.0, 111.0], ["M9", 747.0, 113.0], ["M9", 747.0, 115.0], ["M9", 747.0, 117.0],
    ["M9", 819.0, 103.0], ["M9", 819.0, 105.0], ["M9", 819.0, 107.0], ["M9", 819.0, 109.0], ["M9", 819.0, 111.0], ["M9", 819.0, 113.0], ["M9", 819.0, 115.0], ["M9", 819.0, 117.0],
    ["M9", 825.0, 103.0], ["M9", 825.0, 105.0], ["M9", 825.0, 107.0], ["M9", 825.0, 109.0], ["M9", 825.0, 111.0], ["M9", 825.0, 113.0], ["M9", 825.0, 115.0], ["M9", 825.0, 117.0],
    ["M9", 831.0, 103.0], ["M9", 831.0, 105.0], ["M9", 831.0, 107.0], ["M9", 831.0, 109.0], ["M9", 831.0, 111.0], ["M9", 831.0, 113.0], ["M9", 831.0, 115.0], ["M9", 831.0, 117.0],
    ["M9", 903.0, 103.0], ["M9", 903.0, 105.0], ["M9", 903.0, 107.0], ["M9", 903.0, 109.0], ["M9", 903.0, 111.0], ["M9", 903.0, 113.0], ["M9", 903.0, 115.0], ["M9", 903.0, 117.0],
    ["M9", 909.0, 103.0], ["M9", 909.0, 105.0], ["M9", 909.0, 107.0], ["M9", 909.0, 109.0], ["M9", 909.0, 111.0], ["M9", 909.0, 113.0], ["M9", 909.0, 115.0], ["M9", 909.0, 117.0],
    ["M9", 981.0, 103.0], ["M9", 981.0, 105.0], ["M9", 981.0, 107.0], ["M9", 981.0, 109.0], ["M9", 981.0, 111.0], ["M9", 981.0, 113.0], ["M9", 981.0, 115.0], ["M9", 981.0, 117.0],
    ["M9", 987.0, 103.0], ["M9", 987.0, 105.0], ["M9", 987.0, 107.0], ["M9", 987.0, 109.0], ["M9", 987.0, 111.0], ["M9", 987.0, 113.0], ["M9", 987.0, 115.0], ["M9", 987.0, 117.0],
]
sources.VSS = [
    ["M9", 60.0, 23.0], ["M9", 60.0, 25.0], ["M9", 60.0, 27.0], ["M9", 60.0, 29.0], ["M9", 60.0, 31.0], ["M9", 60.0, 33.0], ["M9", 60.0, 35.0], ["M9", 60.0, 37.0],
    ["M9", 66.0, 23.0], ["M9", 66.0, 25.0], ["M9", 66.0, 27.0], ["M9", 66.0, 29.0], ["M9", 66.0, 31.0], ["M9", 66.0, 33.0], ["M9", 66.0, 35.0], ["M9", 66.0, 37.0],
    ["M9", 72.0, 23.0], ["M9", 72.0, 25.0], ["M9", 72.0, 27.0], ["M9", 72.0, 29.0], ["M9", 72.0, 31.0], ["M9", 72.0, 33.0], ["M9", 72.0, 35.0], ["M9", 72.0, 37.0],
    ["M9", 138.0, 23.0], ["M9", 138.0, 25.0], ["M9", 138.0, 27.0], ["M9", 138.0, 29.0], ["M9", 138.0, 31.0], ["M9", 138.0, 33.0], ["M9", 138.0, 35.0], ["M9", 138.0, 37.0],
    ["M9", 144.0, 23.0], ["M9", 144.0, 25.0], ["M9", 144.0, 27.0], ["M9", 144.0, 29.0], ["M9", 144.0, 31.0], ["M9", 144.0, 33.0], ["M9", 144.0, 35.0], ["M9", 144.0, 37.0],
    ["M9", 150.0, 23.0], ["M9", 150.0, 25.0], ["M9", 150.0, 27.0], ["M9", 150.0, 29.0], ["M9", 150.0, 31.0], ["M9", 150.0, 33.0], ["M9", 150.0, 35.0], ["M9", 150.0, 37.0],
    ["M9", 222.0, 23.0], ["M9", 222.0, 25.0], ["M9", 222.0, 27.0], ["M9", 222.0, 29.0], ["M9", 222.0, 31.0], ["M9", 222.0, 33.0], ["M9", 222.0, 35.0], ["M9", 222.0, 37.0],
    ["M9", 228.0, 23.0], ["M9", 228.0, 25.0], ["M9", 228.0, 27.0], ["M9", 228.0, 29.0], ["M9", 228.0, 31.0], ["M9", 228.0, 33.0], ["M9", 228.0, 35.0], ["M9", 228.0, 37.0],
    ["M9", 300.0, 23.0], ["M9", 300.0, 25.0], ["M9", 300.0, 27.0], ["M9", 300.0, 29.0], ["M9", 300.0, 31.0], ["M9", 300.0, 33.0], ["M9", 300.0, 35.0], ["M9", 300.0, 37.0],
    ["M9", 306.0, 23.0], ["M9", 306.0, 25.0], ["M9", 306.0, 27.0], ["M9", 306.0, 29.0], ["M9", 306.0, 31.0], ["M9", 306.0, 33.0], ["M9", 306.0, 35.0], ["M9", 306.0, 37.0],
    ["M9", 312.0, 23.0], ["M9", 312.0, 25.0], ["M9", 312.0, 27.0], ["M9", 312.0, 29.0], ["M9", 312.0, 31.0], ["M9", 312.0, 33.0], ["M9", 312.0, 35.0], ["M9", 312.0, 37.0],
    ["M9", 378.0, 23.0], ["M9", 378.0, 25.0], ["M9", 378.0, 27.0], ["M9", 378.0, 29.0], ["M9", 378.0, 31.0], ["M9", 378.0, 33.0], ["M9", 378.0, 35.0], ["M9", 378.0, 37.0],
    ["M9", 384.0, 23.0], ["M9", 384.0, 25.0], ["M9", 384.0, 27.0], ["M9", 384.0, 29.0], ["M9", 384.0, 31.0], ["M9", 384.0, 33.0], ["M9", 384.0, 35.0], ["M9", 384.0, 37.0],
    ["M9", 390.0, 23.0], ["M9", 390.0, 25.0], ["M9", 390.0, 27.0], ["M9", 390.0, 29.0], ["M9", 390.0, 31.0], ["M9", 390.0, 33.0], ["M9", 390.0, 35.0], ["M9", 390.0, 37.0],
    ["M9", 462.0, 23.0], ["M9", 462.0, 25.0], ["M9", 462.0, 27.0], ["M9", 462.0, 29.0], ["M9", 462.0, 31.0], ["M9", 462.0, 33.0], ["M9", 462.0, 35.0], ["M9", 462.0, 37.0],
    ["M9", 468.0, 23.0], ["M9", 468.0, 25.0], ["M9", 468.0, 27.0], ["M9", 468.0, 29.0], ["M9", 468.0, 31.0], ["M9", 468.0, 33.0], ["M9", 468.0, 35.0], ["M9", 468.0, 37.0],
    ["M9", 540.0, 23.0], ["M9", 540.0, 25.0], ["M9", 540.0, 27.0], ["M9", 540.0, 29.0], ["M9", 540.0, 31.0], ["M9", 540.0, 33.0], ["M9", 540.0, 35.0], ["M9", 540.0, 37.0],
    ["M9", 546.0, 23.0], ["M9", 546.0, 25.0], ["M9", 546.0, 27.0], ["M9", 546.0, 29.0], ["M9", 546.0, 31.0], ["M9", 546.0, 33.0], ["M9", 546.0, 35.0], ["M9", 546.0, 37.0],
    ["M9", 552.0, 23.0], ["M9", 552.0, 25.0], ["M9", 552.0, 27.0], ["M9", 552.0, 29.0], ["M9", 552.0, 31.0], ["M9", 552.0, 33.0], ["M9", 552.0, 35.0], ["M9", 552.0, 37.0],
    ["M9", 618.0, 23.0], ["M9", 618.0, 25.0], ["M9", 618.0, 27.0], ["M9", 618.0, 29.0], ["M9", 618.0, 31.0], ["M9", 618.0, 33.0], ["M9", 618.0, 35.0], ["M9", 618.0, 37.0],
    ["M9", 624.0, 23.0], ["M9", 624.0, 25.0], ["M9", 624.0, 27.0], ["M9", 624.0, 29.0], ["M9", 624.0, 31.0], ["M9", 624.0, 33.0], ["M9", 624.0, 35.0], ["M9", 624.0, 37.0],
    ["M9", 630.0, 23.0], ["M9", 630.0, 25.0], ["M9", 630.0, 27.0], ["M9", 630.0, 29.0], ["M9", 630.0, 31.0], ["M9", 630.0, 33.0], ["M9", 630.0, 35.0], ["M9", 630.0, 37.0],
    ["M9", 702.0, 23.0], ["M9", 702.0, 25.0], ["M9", 702.0, 27.0], ["M9", 702.0, 29.0], ["M9", 702.0, 31.0], ["M9", 702.0, 33.0], ["M9", 702.0, 35.0], ["M9", 702.0, 37.0],
    ["M9", 708.0, 23.0], ["M9", 708.0, 25.0], ["M9", 708.0, 27.0], ["M9", 708.0, 29.0], ["M9", 708.0, 31.0], ["M9", 708.0, 33.0], ["M9", 708.0, 35.0], ["M9", 708.0, 37.0],
    ["M9", 780.0, 23.0], ["M9", 780.0, 25.0], ["M9", 780.0, 27.0], ["M9", 780.0, 29.0], ["M9", 780.0, 31.0], ["M9", 780.0, 33.0], ["M9", 780.0, 35.0], ["M9", 780.0, 37.0],
    ["M9", 786.0, 23.0], ["M9", 786.0, 25.0], ["M9", 786.0, 27.0], ["M9", 786.0, 29.0], ["M9", 786.0, 31.0], ["M9", 786.0, 33.0], ["M9", 786.0, 35.0], ["M9", 786.0, 37.0],
    ["M9", 792.0, 23.0], ["M9", 792.0, 25.0], ["M9", 792.0, 27.0], ["M9", 792.0, 29.0], ["M9", 792.0, 31.0], ["M9", 792.0, 33.0], ["M9", 792.0, 35.0], ["M9", 792.0, 37.0],
    ["M9", 858.0, 23.0], ["M9", 858.0, 25.0], ["M9", 858.0, 27.0], ["M9", 858.0, 29.0], ["M9", 858.0, 31.0], ["M9", 858.0, 33.0], ["M9", 858.0, 35.0], ["M9", 858.0, 37.0],
    ["M9", 864.0, 23.0], ["M9", 864.0, 25.0], ["M9", 864.0, 27.0], ["M9", 864.0, 29.0], ["M9", 864.0, 31.0], ["M9", 864.0, 33.0], ["M9", 864.0, 35.0], ["M9", 864.0, 37.0],
    ["M9", 870.0, 23.0], ["M9", 870.0, 25.0], ["M9", 870.0, 27.0], ["M9", 870.0, 29.0], ["M9", 870.0, 31.0], ["M9", 870.0, 33.0], ["M9", 870.0, 35.0], ["M9", 870.0, 37.0],
    ["M9", 942.0, 23.0], ["M9", 942.0, 25.0], ["M9", 942.0, 27.0], ["M9", 942.0, 29.0], ["M9", 942.0, 31.0], ["M9", 942.0, 33.0], ["M9", 942.0, 35.0], ["M9", 942.0, 37.0],
    ["M9", 948.0, 23.0], ["M9", 948.0, 25.0], ["M9", 948.0, 27.0], ["M9", 948.0, 29.0], ["M9", 948.0, 31.0], ["M9", 948.0, 33.0], ["M9", 948.0, 35.0], ["M9", 948.0, 37.0],
    ["M9", 18.0, 63.0], ["M9", 18.0, 65.0], ["M9", 18.0, 67.0], ["M9", 18.0, 69.0], ["M9", 18.0, 71.0], ["M9", 18.0, 73.0], ["M9", 18.0, 75.0], ["M9", 18.0, 77.0],
    ["M9", 24.0, 63.0], ["M9", 24.0, 65.0], ["M9", 24.0, 67.0], ["M9", 24.0, 69.0], ["M9", 24.0, 71.0], ["M9", 24.0, 73.0], ["M9", 24.0, 75.0], ["M9", 24.0, 77.0],
    ["M9", 30.0, 63.0], ["M9", 30.0, 65.0], ["M9", 30.0, 67.0], ["M9", 30.0, 69.0], ["M9", 30.0, 71.0], ["M9", 30.0, 73.0], ["M9", 30.0, 75.0], ["M9", 30.0, 77.0],
    ["M9", 102.0, 63.0], ["M9", 102.0, 65.0], ["M9", 102.0, 67.0], ["M9", 102.0, 69.0], ["M9", 102.0, 71.0], ["M9", 102.0, 73.0], ["M9", 102.0, 75.0], ["M9", 102.0, 77.0],
    ["M9", 108.0, 63.0], ["M9", 108.0, 65.0], ["M9", 108.0, 67.0], ["M9", 108.0, 69.0], ["M9", 108.0, 71.0], ["M9", 108.0, 73.0], ["M9", 108.0, 75.0], ["M9", 108.0, 77.0],
    ["M9", 180.0, 63.0], ["M9", 180.0, 65.0], ["M9", 180.0, 67.0], ["M9", 180.0, 69.0], ["M9", 180.0, 71.0], ["M9", 180.0, 73.0], ["M9", 180.0, 75.0], ["M9", 180.0, 77.0],
    ["M9", 186.0, 63.0], ["M9", 186.0, 65.0], ["M9", 186.0, 67.0], ["M9", 186.0, 69.0], ["M9", 186.0, 71.0], ["M9", 186.0, 73.0], ["M9", 186.0, 75.0], ["M9", 186.0, 77.0],
    ["M9", 192.0, 63.0], ["M9", 192.0, 65.0], ["M9", 192.0, 67.0], ["M9", 192.0, 69.0], ["M9", 192.0, 71.0], ["M9", 192.0, 73.0], ["M9", 192.0, 75.0], ["M9", 192.0, 77.0],
    ["M9", 258.0, 63.0], ["M9", 258.0, 65.0], ["M9", 258.0, 67.0], ["M9", 258.0, 69.0], ["M9", 258.0, 71.0], ["M9", 258.0, 73.0], ["M9", 258.0, 75.0], ["M9", 258.0, 77.0],
    ["M9", 264.0, 63.0], ["M9", 264.0, 65.0], ["M9", 264.0, 67.0], ["M9", 264.0, 69.0], ["M9", 264.0, 71.0], ["M9", 264.0, 73.0], ["M9", 264.0, 75.0], ["M9", 264.0, 77.0],
    ["M9", 270.0, 63.0], ["M9", 270.0, 65.0], ["M9", 270.0, 67.0], ["M9", 270.0, 69.0], ["M9", 270.0, 71.0], ["M9", 270.0, 73.0], ["M9", 270.0, 75.0], ["M9", 270.0, 77.0],
    ["M9", 342.0, 63.0], ["M9", 342.0, 65.0], ["M9", 342.0, 67.0], ["M9", 342.0, 69.0], ["M9", 342.0, 71.0], ["M9", 342.0, 73.0], ["M9", 342.0, 75.0], ["M9", 342.0, 77.0],
    ["M9", 348.0, 63.0], ["M9", 348.0, 65.0], ["M9", 348.0, 67.0], ["M9", 348.0, 69.0], ["M9", 348.0, 71.0], ["M9", 348.0, 73.0], ["M9", 348.0, 75.0], ["M9", 348.0, 77.0],
    ["M9", 420.0, 63.0], ["M9", 420.0, 65.0], ["M9", 420.0, 67.0], ["M9", 420.0, 69.0], ["M9", 420.0, 71.0], ["M9", 420.0, 73.0], ["M9", 420.0, 75.0], ["M9", 420.0, 77.0],
    ["M9", 426.0, 63.0], ["M9", 426.0, 65.0], ["M9", 426.0, 67.0], ["M9", 426.0, 69.0], ["M9", 426.0, 71.0], ["M9", 426.0, 73.0], ["M9", 426.0, 75.0], ["M9", 426.0, 77.0],
    ["M9", 432.0, 63.0], ["M9", 432.0, 65.0], ["M9", 432.0, 67.0], ["M9", 432.0, 69.0], ["M9", 432.0, 71.0], ["M9", 432.0, 73.0], ["M9", 432.0, 75.0], ["M9", 432.0, 77.0],
    ["M9", 498.0, 63.0], ["M9", 498.0, 65.0], ["M9", 498.0, 67.0], ["M9", 498.0, 69.0], ["M9", 498.0, 71.0], ["M9", 498.0, 73.0], ["M9", 498.0, 75.0], ["M9", 498.0, 77.0],
    ["M9", 504.0, 63.0], ["M9", 504.0, 65.0], ["M9", 504.0, 67.0], ["M9", 504.0, 69.0], ["M9", 504.0, 71.0], ["M9", 504.0, 73.0], ["M9", 504.0, 75.0], ["M9", 504.0, 77.0],
    ["M9", 510.0, 63.0], ["M9", 510.0, 65.0], ["M9", 510.0, 67.0], ["M9", 510.0, 69.0], ["M9", 510.0, 71.0], ["M9", 510.0, 73.0], ["M9", 510.0, 75.0], ["M9", 510.0, 77.0],
    ["M9", 582.0, 63.0], ["M9", 582.0, 65.0], ["M9", 582.0, 67.0], ["M9", 582.0, 69.0], ["M9", 582.0, 71.0], ["M9", 582.0, 73.0], ["M9", 582.0, 75.0], ["M9", 582.0, 77.0],
    ["M9", 588.0, 63.0], ["M9", 588.0, 65.0], ["M9", 588.0, 67.0], ["M9", 588.0, 69.0], ["M9", 588.0, 71.0], ["M9", 588.0, 73.0], ["M9", 588.0, 75.0], ["M9", 588.0, 77.0],
    ["M9", 660.0, 63.0], ["M9", 660.0, 65.0], ["M9", 660.0, 67.0], ["M9", 660.0, 69.0], ["M9", 660.0, 71.0], ["M9", 660.0, 73.0], ["M9", 660.0, 75.0], ["M9", 660.0, 77.0],
    ["M9", 666.0, 63.0], ["M9", 666.0, 65.0], ["M9", 666.0, 67.0], ["M9", 666.0, 69.0], ["M9", 666.0, 71.0], ["M9", 666.0, 73.0], ["M9", 666.0, 75.0], ["M9", 666.0, 77.0],
    ["M9", 672.0, 63.0], ["M9", 672.0, 65.0], ["M9", 672.0, 67.0], ["M9", 672.0, 69.0], ["M9", 672.0, 71.0], ["M9", 672.0, 73.0], ["M9", 672.0, 75.0], ["M9", 672.0, 77.0],
    ["M9", 738.0, 63.0], ["M9", 738.0, 65.0], ["M9", 738.0, 67.0], ["M9", 738.0, 69.0], ["M9", 738.0, 71.0], ["M9", 738.0, 73.0], ["M9", 738.0, 75.0], ["M9", 738.0, 77.0],
    ["M9", 744.0, 63.0], ["M9", 744.0, 65.0], ["M9", 744.0, 67.0], ["M9", 744.0, 69.0], ["M9", 744.0, 71.0], ["M9", 744.0, 73.0], ["M9", 744.0, 75.0], ["M9", 744.0, 77.0],
    ["M9", 750.0, 63.0], ["M9", 750.0, 65.0], ["M9", 750.0, 67.0], ["M9", 750.0, 69.0], ["M9", 750.0, 71.0], ["M9", 750.0, 73.0], ["M9", 750.0, 75.0], ["M9", 750.0, 77.0],
    ["M9", 822.0, 63.0], ["M9", 822.0, 65.0], ["M9", 822.0, 67.0], ["M9", 822.0, 69.0], ["M9", 822.0, 71.0], ["M9", 822.0, 73.0], ["M9", 822.0, 75.0], ["M9", 822.0, 77.0],
    ["M9", 828.0, 63.0], ["M9", 828.0, 65.0], ["M9", 828.0, 67.0], ["M9", 828.0, 69.0], ["M9", 828.0, 71.0], ["M9", 828.0, 73.0], ["M9", 828.0, 75.0], ["M9", 828.0, 77.0],
    ["M9", 900.0, 63.0], ["M9", 900.0, 65.0], ["M9", 900.0, 67.0], ["M9", 900.0, 69.0], ["M9", 900.0, 71.0], ["M9", 900.0, 73.0], ["M9", 900.0, 75.0], ["M9", 900.0, 77.0],
    ["M9", 906.0, 63.0], ["M9", 906.0, 65.0], ["M9", 906.0, 67.0], ["M9", 906.0, 69.0], ["M9", 906.0, 71.0], ["M9", 906.0, 73.0], ["M9", 906.0, 75.0], ["M9", 906.0, 77.0],
    ["M9", 912.0, 63.0], ["M9", 912.0, 65.0], ["M9", 912.0, 67.0], ["M9", 912.0, 69.0], ["M9", 912.0, 71.0], ["M9", 912.0, 73.0], ["M9", 912.0, 75.0], ["M9", 912.0, 77.0],
    ["M9", 978.0, 63.0], ["M9", 978.0, 65.0], ["M9", 978.0, 67.0], ["M9", 978.0, 69.0], ["M9", 978.0, 71.0], ["M9", 978.0, 73.0], ["M9", 978.0, 75.0], ["M9", 978.0, 77.0],
    ["M9", 984.0, 63.0], ["M9", 984.0, 65.0], ["M9", 984.0, 67.0], ["M9", 984.0, 69.0], ["M9", 984.0, 71.0], ["M9", 984.0, 73.0], ["M9", 984.0, 75.0], ["M9", 984.0, 77.0],
    ["M9", 990.0, 63.0], ["M9", 990.0, 65.0], ["M9", 990.0, 67.0], ["M9", 990.0, 69.0], ["M9", 990.0, 71.0], ["M9", 990.0, 73.0], ["M9", 990.0, 75.0], ["M9", 990.0, 77.0],
    ["M9", 60.0, 103.0], ["M9", 60.0, 105.0], ["M9", 60.0, 107.0], ["M9", 60.0, 109.0], ["M9", 60.0, 111.0], ["M9", 60.0, 113.0], ["M9", 60.0, 115.0], ["M9", 60.0, 117.0],
    ["M9", 66.0, 103.0], ["M9", 66.0, 105.0], ["M9", 66.0, 107.0], ["M9", 66.0, 109.0], ["M9", 66.0, 111.0], ["M9", 66.0, 113.0], ["M9", 66.0, 115.0], ["M9", 66.0, 117.0],
    ["M9", 72.0, 103.0], ["M9", 72.0, 105.0], ["M9", 72.0, 107.0], ["M9", 72.0, 109.0], ["M9", 72.0, 111.0], ["M9", 72.0, 113.0], ["M9", 72.0, 115.0], ["M9", 72.0, 117.0],
    ["M9", 138.0, 103.0], ["M9", 138.0, 105.0], ["M9", 138.0, 107.0], ["M9", 138.0, 109.0], ["M9", 138.0, 111.0], ["M9", 138.0, 113.0], ["M9", 138.0, 115.0], ["M9", 138.0, 117.0],
    ["M9", 144.0, 103.0], ["M9", 144.0, 105.0], ["M9", 144.0, 107.0], ["M9", 144.0, 109.0], ["M9", 144.0, 111.0], ["M9", 144.0, 113.0], ["M9", 144.0, 115.0], ["M9", 144.0, 117.0],
    ["M9", 150.0, 103.0], ["M9", 150.0, 105.0], ["M9", 150.0, 107.0], ["M9", 150.0, 109.0], ["M9", 150.0, 111.0], ["M9", 150.0, 113.0], ["M9", 150.0, 115.0], ["M9", 150.0, 117.0],
    ["M9", 222.0, 103.0], ["M9", 222.0, 105.0], ["M9", 222.0, 107.0], ["M9", 222.0, 109.0], ["M9", 222.0, 111.0], ["M9", 222.0, 113.0], ["M9", 222.0, 115.0], ["M9", 222.0, 117.0],
    ["M9", 228.0, 103.0], ["M9", 228.0, 105.0], ["M9", 228.0, 107.0], ["M9", 228.0, 109.0], ["M9", 228.0, 111.0], ["M9", 228.0, 113.0], ["M9", 228.0, 115.0], ["M9", 228.0, 117.0],
    ["M9", 300.0, 103.0], ["M9", 300.0, 105.0], ["M9", 300.0, 107.0], ["M9", 300.0, 109.0], ["M9", 300.0, 111.0], ["M9", 300.0, 113.0], ["M9", 300.0, 115.0], ["M9", 300.0, 117.0],
    ["M9", 306.0, 103.0], ["M9", 306.0, 105.0], ["M9", 306.0, 107.0], ["M9", 306.0, 109.0], ["M9", 306.0, 111.0], ["M9", 306.0, 113.0], ["M9", 306.0, 115.0], ["M9", 306.0, 117.0],
    ["M9", 312.0, 103.0], ["M9", 312.0, 105.0], ["M9", 312.0, 107.0], ["M9", 312.0, 109.0], ["M9", 312.0, 111.0], ["M9", 312.0, 113.0], ["M9", 312.0, 115.0], ["M9", 312.0, 117.0],
    ["M9", 378.0, 103.0], ["M9", 378.0, 105.0], ["M9", 378.0, 107.0], ["M9", 378.0, 109.0], ["M9", 378.0, 111.0], ["M9", 378.0, 113.0], ["M9", 378.0, 115.0], ["M9", 378.0, 117.0],
    ["M9", 384.0, 103.0], ["M9", 384.0, 105.0], ["M9", 384.0, 107.0], ["M9", 384.0, 109.0], ["M9", 384.0, 111.0], ["M9", 384.0, 113.0], ["M9", 384.0, 115.0], ["M9", 384.0, 117.0],
    ["M9", 390.0, 103.0], ["M9", 390.0, 105.0], ["M9", 390.0, 107.0], ["M9", 390.0, 109.0], ["M9", 390.0, 111.0], ["M9", 390.0, 113.0], ["M9", 390.0, 115.0], ["M9", 390.0, 117.0],
    ["M9", 462.0, 103.0], ["M9", 462.0, 105.0], ["M9", 462.0, 107.0], ["M9", 462.0, 109.0], ["M9", 462.0, 111.0], ["M9", 462.0, 113.0], ["M9", 462.0, 115.0], ["M9", 462.0, 117.0],
    ["M9", 468.0, 103.0], ["M9", 468.0, 105.0], ["M9", 468.0, 107.0], ["M9", 468.0, 109.0], ["M9", 468.0, 111.0], ["M9", 468.0, 113.0], ["M9", 468.0, 115.0], ["M9", 468.0, 117.0],
    ["M9", 540.0, 103.0], ["M9", 540.0, 105.0], ["M9", 540.0, 107.0], ["M9", 540.0, 109.0], ["M9", 540.0, 111.0], ["M9", 540.0, 113.0], ["M9", 540.0, 115.0], ["M9", 540.0, 117.0],
    ["M9", 546.0, 103.0], ["M9", 546.0, 105.0], ["M9", 546.0, 107.0], ["M9", 546.0, 109.0], ["M9", 546.0, 111.0], ["M9", 546.0, 113.0], ["M9", 546.0, 115.0], ["M9", 546.0, 117.0],
    ["M9", 552.0, 103.0], ["M9", 552.0, 105.0], ["M9", 552.0, 107.0], ["M9", 552.0, 109.0], ["M9", 552.0, 111.0], ["M9", 552.0, 113.0], ["M9", 552.0, 115.0], ["M9", 552.0, 117.0],
    ["M9", 618.0, 103.0], ["M9", 618.0, 105.0], ["M9", 618.0, 107.0], ["M9", 618.0, 109.0], ["M9", 618.0, 111.0], ["M9", 618.0, 113.0], ["M9", 618.0, 115.0], ["M9", 618.0, 117.0],
    ["M9", 624.0, 103.0], ["M9", 624.0, 105.0], ["M9", 624.0, 107.0], ["M9", 624.0, 109.0], ["M9", 624.0, 111.0], ["M9", 624.0, 113.0], ["M9", 624.0, 115.0], ["M9", 624.0, 117.0],
    ["M9", 630.0, 103.0], ["M9", 630.0, 105.0], ["M9", 630.0, 107.0], ["M9", 630.0, 109.0], ["M9", 630.0, 111.0], ["M9", 630.0, 113.0], ["M9", 630.0, 115.0], ["M9", 630.0, 117.0],
    ["M9", 702.0, 103.0], ["M9", 702.0, 105.0], ["M9", 702.0, 107.0], ["M9", 702.0, 109.0], ["M9", 702.0, 111.0], ["M9", 702.0, 113.0], ["M9", 702.0, 115.0], ["M9", 702.0, 117.0],
    ["M9", 708.0, 103.0], ["M9", 708.0, 105.0], ["M9", 708.0, 107.0], ["M9", 708.0, 109.0], ["M9", 708.0, 111.0], ["M9", 708.0, 113.0], ["M9", 708.0, 115.0], ["M9", 708.0, 117.0],
    ["M9", 780.0, 103.0], ["M9", 780.0, 105.0], ["M9", 780.0, 107.0], ["M9", 780.0, 109.0], ["M9", 780.0, 111.0], ["M9", 780.0, 113.0], ["M9", 780.0, 115.0], ["M9", 780.0, 117.0],
    ["M9", 786.0, 103.0], ["M9", 786.0, 105.0], ["M9", 786.0, 107.0], ["M9", 786.0, 109.0], ["M9", 786.0, 111.0], ["M9", 786.0, 113.0], ["M9", 786.0, 115.0], ["M9", 786.0, 117.0],
    ["M9", 792.0, 103.0], ["M9", 792.0, 105.0], ["M9", 792.0, 107.0], ["M9", 792.0, 109.0], ["M9", 792.0, 111.0], ["M9", 792.0, 113.0], ["M9", 792.0, 115.0], ["M9", 792.0, 117.0],
    ["M9", 858.0, 103.0], ["M9", 858.0, 105.0], ["M9", 858.0, 107.0], ["M9", 858.0, 109.0], ["M9", 858.0, 111.0], ["M9", 858.0, 113.0], ["M9", 858.0, 115.0], ["M9", 858.0, 117.0],
    ["M9", 864.0, 103.0], ["M9", 864.0, 105.0], ["M9", 864.0, 107.0], ["M9", 864.0, 109.0], ["M9", 864.0, 111.0], ["M9", 864.0, 113.0], ["M9", 864.0, 115.0], ["M9", 864.0, 117.0],
    ["M9", 870.0, 103.0], ["M9", 870.0, 105.0], ["M9", 870.0, 107.0], ["M9", 870.0, 109.0], ["M9", 870.0, 111.0], ["M9", 870.0, 113.0], ["M9", 870.0, 115.0], ["M9", 870.0, 117.0],
    ["M9", 942.0, 103.0], ["M9", 942.0, 105.0], ["M9", 942.0, 107.0], ["M9", 942.0, 109.0], ["M9", 942.0, 111.0], ["M9", 942.0, 113.0], ["M9", 942.0, 115.0], ["M9", 942.0, 117.0],
    ["M9", 948.0, 103.0], ["M9", 948.0, 105.0], ["M9", 948.0, 107.0], ["M9", 948.0, 109.0], ["M9", 948.0, 111.0], ["M9", 948.0, 113.0], ["M9", 948.0, 115.0], ["M9", 948.0, 117.0],
]
# End of the written sources.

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

# The frozen top lists err_event of every link as an asynchronous crossing,
# because codes 6 and 7 are tied low in the frozen partition and its timing
# view gives them no arc from the clock. With the change, both come from
# registers and every bit is timed on core_clk, so no crossing is left.

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the two low address bits select nothing"
