# ============================================================================
# d2d_link.toml : sign-off configuration of the link partition
# ============================================================================

include = "signoff/d2d_link.limits.toml"
design  = "designs/d2d_link.json"

# A trial run elsewhere under build/ is judged with -D results=FOLDER.
[vars]
results = "build/d2d_link/results/asap7/d2d_link/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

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
sdc  = ["constraints/d2d_link_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_link_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
#
# Derived from the top's budgets in the Port Budgets document, section 3.

[[timing.port]]
name      = "phy_*"
input_ns  = [-0.022, 0.628]
output_ns = [-0.030, 0.628]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "axi_*"
input_ns  = [-0.030, 0.426]
output_ns = [-0.030, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [-0.030, 0.430]
output_ns = [-0.030, 0.430]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [-0.030, 3.330]
output_ns = [-0.030, 3.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "cfg_*"
input_ns  = [-0.030, 0.300]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "trn_*"
input_ns  = [-0.030, 0.300]
output_ns = [-0.030, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "sts_*"
output_ns = [-0.030, 0.300]
load_ff   = 5

[[timing.port]]
name      = "err_*"
output_ns = [-0.030, 0.300]
load_ff   = 5

[[timing.port]]
name      = "rst_n"
input_ns  = [-0.030, 0.350]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "test_mode"
input_ns  = [-0.030, 0.350]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and chained after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["err_event[6]", "err_event[7]"]
reason = "codes 6 and 7 are reserved for the W queue's SEC-DED of the late change and stay low in the frozen design"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable, so test_mode has no load inside the partition; the port keeps the partitions' test interface the same as the top's"
