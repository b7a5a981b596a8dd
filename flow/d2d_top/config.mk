# ============================================================================
# config.mk : ORFS settings for the d2d_top level
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export DESIGN_NAME     = d2d_top
export PLATFORM        = asap7
export WORK_HOME       = $(PROJECT_DIR)/build/d2d_top
export FLOW_LIB        = $(FLOW_DIR)/lib

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

TOP_DESIGN := $(PROJECT_DIR)/designs/d2d_top.json
TOP_RTL    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
ifeq ($(strip $(TOP_RTL)),)
$(error no RTL files read from $(TOP_DESIGN))
endif
TOP_RTL    := $(addprefix $(PROJECT_DIR)/,$(TOP_RTL))

export SDC_FILE        = $(PROJECT_DIR)/constraints/d2d_top.sdc
export TOP_SDC         = $(SDC_FILE)

# A name in the constraints that matches nothing stops the run. The platform
# sets this variable too, so the setting is marked override.
override export PLATFORM_TCL = $(FLOW_LIB)/platform.tcl

# ----------------------------------------------------------------------------
# Link partition
# ----------------------------------------------------------------------------
#
# The partition enters as its abstract. Until the partition has been run,
# it is a black box, which serves synthesis and early sign-off only. The
# SRAM views are read too, because the RTL below the partition names them.

SRAMS       = fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46
LINK_VIEWS  ?= $(PROJECT_DIR)/build/d2d_link/results/asap7/d2d_link/base

# The routed partition (database, parasitics and GDS) lies beside its views
# unless named apart.
LINK_ROUTED ?= $(LINK_VIEWS)
export LINK_ROUTED
export LINK_SDC = $(PROJECT_DIR)/constraints/d2d_link.sdc

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export GDS_ALLOW_EMPTY = fake.*

# With its views, the partition's module comes from its Liberty alone, so
# its RTL is left out of the top's sources.
ifneq ($(wildcard $(LINK_VIEWS)/d2d_link.lef),)
export VERILOG_FILES    = $(filter-out %/d2d_link.sv,$(TOP_RTL))
export ADDITIONAL_LEFS += $(LINK_VIEWS)/d2d_link.lef
export LINK_SLOW_LIB    = $(LINK_VIEWS)/d2d_link_slow.lib
export LINK_FAST_LIB    = $(LINK_VIEWS)/d2d_link_fast.lib
export ADDITIONAL_LIBS += $(LINK_SLOW_LIB)
else
export VERILOG_FILES    = $(TOP_RTL)
export SYNTH_BLACKBOXES = d2d_link
endif

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(filter-out $(LINK_SLOW_LIB),$(ADDITIONAL_LIBS)) $(LINK_FAST_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 889
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/d2d_top/synth_canonicalize.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA            = 0 0 1010 145.26
export CORE_AREA           = 1.08 1.08 1008.92 144.18
export MAX_ROUTING_LAYER   = M7
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# The partitions are placed by script. The stock macro placer still checks
# that each fits the core with its halo, so the halo is the rows' one.
export MACRO_PLACE_HALO    = 1.08 1.08
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/d2d_top/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/d2d_top/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/d2d_top/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.55
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/d2d_top/chains.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/connect.tcl

# Repair judges slew and capacitance on estimated wires, which the routed
# top exceeded, as the partition did.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
#
# The partitions' clock pins hang on a trunk of the hooks' own. The tree
# builder serves only the top's registers, from the nets that the hook
# names, with the partition's tree buffers.

export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/d2d_top/clock.tcl
export CONTROL_TREES_TCL      = $(FLOW_DIR)/d2d_top/control_trees.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/d2d_top/clock_balance.tcl

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
#
# Signals route on M1 to M7, and M8 and M9 carry the grid alone. The
# partitions' fakerams have no layout, which GDS_ALLOW_EMPTY covers.

export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/route_repair.tcl
export ADDITIONAL_GDS        = $(LINK_ROUTED)/6_final.gds

# The partition's repair on extracted wires after detailed routing is not
# run at the top. On run 022 it resized 525 cells, and the detailed router
# then lost the access point of a neighbouring pin three times in a row,
# each after a whole route of the top (run 024).

# ----------------------------------------------------------------------------
# Make's own files and hooks
# ----------------------------------------------------------------------------

TOP_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base

# The partition's mean register arrival at each corner, from its routed
# database, for the top's delay chain
export LINK_INSERTION = $(TOP_RESULTS)/link_insertion.txt

$(LINK_INSERTION): $(LINK_ROUTED)/6_final.odb $(LINK_ROUTED)/6_final.spef $(FLOW_DIR)/d2d_top/link_insertion.tcl
	mkdir -p $(TOP_RESULTS) $(LOG_DIR)
	$(OPENROAD_CMD) -no_splash $(FLOW_DIR)/d2d_top/link_insertion.tcl > $(LOG_DIR)/link_insertion.log 2>&1

$(TOP_RESULTS)/1_synth.odb: $(FLOW_LIB)/sdc.tcl $(FLOW_LIB)/platform.tcl
$(TOP_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(FLOW_LIB)/scan.tcl
$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_LIB)/floorplan.tcl
$(TOP_RESULTS)/3_3_place_gp.odb: $(LAYER_PARASITICS_FILE) $(POST_GLOBAL_PLACE_TCL) $(FLOW_LIB)/scan.tcl
$(TOP_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(TOP_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(CONTROL_TREES_TCL) $(POST_CTS_TCL) $(FLOW_LIB)/top_clock.tcl \
                            $(FLOW_LIB)/clock.tcl $(LINK_INSERTION)
$(TOP_RESULTS)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL) $(FLOW_LIB)/connect.tcl

$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL)

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
#
# A stage is built again when the content of a file that it reads changes
# (scripts/stage_keys.py). Each file is listed at the first stage that reads
# it, since a stage's key includes the one before. The partition enters
# through its views, its routed database and its GDS.

LINK_VIEW_FILES = $(wildcard $(LINK_VIEWS)/d2d_link.lef $(LINK_VIEWS)/d2d_link_slow.lib $(LINK_VIEWS)/d2d_link_fast.lib)

STAGE_FILES_1 = $(FLOW_DIR)/d2d_top/config.mk $(TOP_DESIGN) $(TOP_RTL) $(SDC_FILE) $(LINK_SDC) \
                $(FLOW_LIB)/sdc.tcl $(FLOW_LIB)/platform.tcl $(LAYER_PARASITICS_FILE) \
                $(SYNTH_CANONICALIZE_TCL) $(LINK_VIEW_FILES)
STAGE_FILES_2 = $(POST_FLOORPLAN_TCL) $(FLOW_LIB)/scan.tcl $(MACRO_PLACEMENT_TCL) $(FLOW_LIB)/floorplan.tcl \
                $(PDN_TCL)
STAGE_FILES_3 = $(POST_GLOBAL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
STAGE_FILES_4 = $(PRE_CTS_TCL) $(CONTROL_TREES_TCL) $(POST_CTS_TCL) $(FLOW_LIB)/top_clock.tcl $(FLOW_LIB)/clock.tcl \
                $(FLOW_DIR)/d2d_top/link_insertion.tcl $(LINK_ROUTED)/6_final.odb $(LINK_ROUTED)/6_final.spef
STAGE_FILES_5 = $(POST_GLOBAL_ROUTE_TCL)
STAGE_FILES_6 = $(ADDITIONAL_GDS) $(FLOW_DIR)/d2d_top/repair.tcl $(FLOW_LIB)/repair_routed.tcl $(FLOW_LIB)/route_full.tcl \
                $(FLOW_LIB)/finish_routed.tcl
