# ============================================================================
# config.mk : ORFS settings for the d2d_link partition
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export DESIGN_NAME     = d2d_link
export PLATFORM        = asap7
export WORK_HOME       = $(PROJECT_DIR)/build/d2d_link
export FLOW_LIB        = $(FLOW_DIR)/lib

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

LINK_DESIGN := $(PROJECT_DIR)/designs/d2d_link.json
LINK_RTL    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LINK_DESIGN))
ifeq ($(strip $(LINK_RTL)),)
$(error no RTL files read from $(LINK_DESIGN))
endif

export VERILOG_FILES   = $(addprefix $(PROJECT_DIR)/,$(LINK_RTL))
export SDC_FILE        = $(PROJECT_DIR)/constraints/d2d_link.sdc
export LINK_SDC        = $(SDC_FILE)
export BLOCK_SDC       = $(SDC_FILE)

# A name in the constraints that matches nothing stops the run. The platform
# sets this variable too, so the setting is marked override.
override export PLATFORM_TCL = $(FLOW_LIB)/platform.tcl

SRAMS = fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The top's sign-off also times the partition at TT, for power and drop.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 889

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA            = 0 0 117 131
export CORE_AREA           = 1.08 1.08 115.92 129.92
export MAX_ROUTING_LAYER   = M6
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/d2d_link/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/d2d_link/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/d2d_link/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/d2d_link/pdn_vias.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/d2d_link/chains.tcl

# The routed trial kept one header merge net above the 320 ps slew limit,
# which repair had judged on estimated wires.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/connect.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN      = 10

# The port budgets count from each corner's mean arrival, as sign-off's do.
# The PHY inputs are held to 10 ps more, for the change from estimated to
# extracted wires.
export FLOW_REFERENCE_OFFSETS = 1
export PHY_HOLD_MARGIN        = 10

# Left to itself the tree builder used BUFx24 alone, 316 um2 of it. BUFx8
# and BUFx12f gave the same insertion delay in about 180 um2. BUFx4 leaves
# drove clusters at 83 ps of clock slew at TT, over the 60 ps limit.
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/d2d_link/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/d2d_link/cts_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/route_repair.tcl

# Hold and setup are repaired again on extracted wires after detailed
# routing. Sign-off read the PHY inputs 20 ps worse at FF than the flow's
# estimate (run 021), and their setup at SS has little to give.
export POST_DETAIL_ROUTE_TCL  = $(FLOW_LIB)/route_eco.tcl
export ROUTE_ECO_SETUP_MARGIN = 5
export ROUTE_ECO_HOLD_MARGIN  = 5

# The last hold misses at FF take a slower Vt on their path, each corner
# timed in a session of its own as sign-off times it, where the path keeps
# 5 ps of setup at SS (run 025).
export PRE_FINAL_REPORT_TCL   = $(FLOW_LIB)/hold_vt.tcl
export HOLD_VT_ROOT           = $(PROJECT_DIR)
export HOLD_VT_SDC            = $(PROJECT_DIR)/constraints/d2d_link_func.sdc
export HOLD_VT_HOLD_MARGIN    = 1
export HOLD_VT_SETUP_GUARD    = 5

# ----------------------------------------------------------------------------
# Hooks that make does not track
# ----------------------------------------------------------------------------

LINK_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base

$(LINK_RESULTS)/1_synth.odb: $(FLOW_LIB)/sdc.tcl $(FLOW_LIB)/platform.tcl
$(LINK_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(FLOW_LIB)/scan.tcl
$(LINK_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_LIB)/floorplan.tcl
$(LINK_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(LINK_RESULTS)/3_3_place_gp.odb: $(LAYER_PARASITICS_FILE) $(POST_GLOBAL_PLACE_TCL) $(FLOW_LIB)/scan.tcl
$(LINK_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(LINK_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_LIB)/clock.tcl
$(LINK_RESULTS)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL) $(FLOW_LIB)/connect.tcl
$(LINK_RESULTS)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/6_report.log: $(PRE_FINAL_REPORT_TCL)

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
#
# A stage is built again when the content of a file that it reads changes
# (scripts/stage_keys.py). Each file is listed at the first stage that reads
# it, since a stage's key includes the one before.

STAGE_FILES_1 = $(FLOW_DIR)/d2d_link/config.mk $(LINK_DESIGN) $(VERILOG_FILES) $(SDC_FILE) \
                $(FLOW_LIB)/sdc.tcl $(FLOW_LIB)/platform.tcl $(LAYER_PARASITICS_FILE)
STAGE_FILES_2 = $(POST_FLOORPLAN_TCL) $(FLOW_LIB)/scan.tcl $(MACRO_PLACEMENT_TCL) $(FLOW_LIB)/floorplan.tcl \
                $(PDN_TCL) $(POST_PDN_TCL)
STAGE_FILES_3 = $(POST_GLOBAL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
STAGE_FILES_4 = $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_LIB)/clock.tcl
STAGE_FILES_5 = $(POST_GLOBAL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL)
STAGE_FILES_6 = $(PRE_FINAL_REPORT_TCL) $(HOLD_VT_SDC)
