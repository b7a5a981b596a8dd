# ============================================================================
# d2d_link_eco.toml : link partition after the W-queue SEC-DED change
# ============================================================================

include = "signoff/d2d_link.limits.toml"
design  = "designs/d2d_link_eco.json"

# The changed partition, its patched sources and the frozen database it
# starts from. Another trial is judged with -D results=FOLDER.
[vars]
results = "build/eco/d2d_link/results/asap7/d2d_link/base"
frozen  = "build/d2d_link/results/asap7/d2d_link/base"
source  = "build/eco/src"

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
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable, so test_mode has no load inside the partition; the port keeps the partitions' test interface the same as the top's"

# ----------------------------------------------------------------------------
# Frozen partition
# ----------------------------------------------------------------------------

# Each exception below is a cell of the frozen database that the change
# removes or renames. Every other frozen cell keeps its place.
[frozen]
start  = "$frozen/6_final.odb"
keep   = ["outline", "pins", "pin_order", "ports", "placement"]
except = [
    # gates of the changed modules that the new read path and W stage replace
    "u_axi_manager/_*", "u_axi_manager/u_w_slice/_*", "u_req_queues/_*", "u_link_ctrl/_*",
    # repair and hold buffers on the nets that the change rewires
    "*hold*", "*place*", "*rebuffer*",
    # tie cells of the W macros' spare columns, which now take the check bits
    "u_req_queues/u_w_sram/g_macro*.u_macro_*",
    # W read register and error flags, in their places under the new RTL's names
    "u_req_queues/w_data*", "u_link_ctrl/err_event_q*",
]
reason = "the late change replaces the W queue's read path, the manager's W stage and the error flags"

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------

# The W path gains the check stage's cycle and no more, in the workload and
# in the runs with stored-bit errors, and the acknowledge loop stays as it
# was.
[[goal]]
figure = "bench_w_path_cycles"
max    = 10

[[goal]]
figure = "bench_max_w_path_cycles"
max    = 10

[[goal]]
figure = "bench_ack_loop_cycles"
max    = 10
