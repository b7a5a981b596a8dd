# ============================================================================
# eco.mk : W-queue SEC-DED change on the frozen partition
# ============================================================================
#
# Included at the end of the Makefile, whose ORFS, LINK_RESULTS,
# LINK_REPORTS, TOP_RESULTS and SIGNOFF it uses.

ECO_DIR       = build/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_RTL_PATCH = eco/secded_rtl.patch
ECO_TB_PATCH  = eco/secded_tb.patch

# The changed partition and the top's stream, in ORFS's layout
ECO_WORK        = $(ECO_DIR)/d2d_link
ECO_RESULTS     = $(ECO_WORK)/results/asap7/d2d_link/base
ECO_FLOW        = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/d2d_link/config.mk WORK_HOME=$(CURDIR)/$(ECO_WORK)
ECO_TOP_WORK    = $(ECO_DIR)/d2d_top
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/d2d_top/base

# The frozen partition's routed database, synthesis and chain report, and
# the parasitics of its sign-off run
ECO_FROZEN         ?= $(LINK_RESULTS)
ECO_FROZEN_REPORTS ?= $(LINK_REPORTS)
ECO_FROZEN_SIGNOFF ?= build/signoff/d2d_link

.PHONY: eco-src eco-synth eco-d2d_link eco-d2d_top signoff-d2d_link_eco signoff-d2d_top_eco
.PHONY: targets-d2d_link_eco eco-clean

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The change goes into a copy, first
# the RTL patch, then the testbench patch on top of it.
ECO_COPIED  = rtl tb model designs tests
ECO_SOURCES = $(filter-out designs/%_eco.json,$(shell find $(ECO_COPIED) -type f -not -name '*.pyc'))

eco-src: $(ECO_SRC)/.tb_patched

$(ECO_SRC)/.rtl_patched: $(ECO_RTL_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	touch $@

# A copy that the testbench patch failed on is half patched, so its RTL
# stamp goes too and the next run starts from a fresh copy.
$(ECO_SRC)/.tb_patched: $(ECO_SRC)/.rtl_patched $(ECO_TB_PATCH)
	patch -p1 -s -d $(ECO_SRC) < $(ECO_TB_PATCH) || { rm -f $(ECO_SRC)/.rtl_patched; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Frozen inputs
# ----------------------------------------------------------------------------

# Missing, they are rebuilt from the frozen sources.
$(LINK_RESULTS)/6_final.odb $(LINK_RESULTS)/1_2_yosys.v:
	$(MAKE) --no-print-directory final-d2d_link

$(ECO_FROZEN_SIGNOFF)/parasitics/SS.spef:
	$(MAKE) --no-print-directory signoff-d2d_link

$(TOP_RESULTS)/6_final.def:
	$(MAKE) --no-print-directory final-d2d_top

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The frozen flow's synthesis, in a folder of its own, on the patched copy
ECO_SYNTH_WORK    = $(ECO_DIR)/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH_WORK)/results/asap7/d2d_link/base
ECO_RTL_FILES     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                        $(ECO_SRC)/designs/d2d_link.json 2>/dev/null)
ECO_SYNTH_FLOW    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/d2d_link/config.mk \
                    WORK_HOME=$(CURDIR)/$(ECO_SYNTH_WORK) \
                    VERILOG_FILES='$(addprefix $(CURDIR)/$(ECO_SRC)/,$(ECO_RTL_FILES))'

eco-synth: $(ECO_RESULTS)/1_synth.odb

# The file list is read from the patched copy, so make reads it anew.
.PHONY: eco-synth-run eco-splice
eco-synth-run:
	test -n "$(ECO_RTL_FILES)"
	$(ECO_SYNTH_FLOW) $(CURDIR)/$(ECO_SYNTH_RESULTS)/1_2_yosys.v

# ABC maps a module differently once Yosys's global numbering has moved, so
# the modules whose RTL is unchanged are taken from the frozen netlist. The
# spliced netlist is files.synth of the changed partition.
eco-splice:
	mkdir -p $(ECO_RESULTS)
	python3 eco/splice_netlist.py \
	    --frozen-rtlil $(ECO_FROZEN)/1_1_yosys_canonicalize.rtlil --frozen-netlist $(ECO_FROZEN)/1_2_yosys.v \
	    --new-rtlil $(ECO_SYNTH_RESULTS)/1_1_yosys_canonicalize.rtlil --new-netlist $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	    --out $(ECO_RESULTS)/1_2_yosys.v --changed $(ECO_RESULTS)/changed_modules.txt
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/1_2_yosys.sdc

# ----------------------------------------------------------------------------
# Step keys
# ----------------------------------------------------------------------------

# A checkout is laid anew for each run, so make's dates say nothing about
# the ECO's results. Each step from the netlist's database on is kept while
# its key (the content of the files it reads, the tools and its thread
# count) matches the one stored with its results, and a kept step's
# results are touched so that the steps after it see them as new. Every
# step runs at 14 threads, the count of the run that made the ECO
# database, since routes repeat exactly only at a fixed count.
ECO_FIRST_CORES ?= 14
ECO_CORES       ?= 14
ECO_KEYS         = $(ECO_DIR)/keys
ECO_FIRST_FLOW   = $(call ORFS_AT,$(ECO_FIRST_CORES)) DESIGN_CONFIG=$(CURDIR)/flow/d2d_link/config.mk \
                   WORK_HOME=$(CURDIR)/$(ECO_WORK)
ECO_STEP_FLOW    = $(call ORFS_AT,$(ECO_CORES)) DESIGN_CONFIG=$(CURDIR)/flow/d2d_link/config.mk \
                   WORK_HOME=$(CURDIR)/$(ECO_WORK)

# Key of a step: action, step, threads, input files. The date in the
# header of a SPEF is left out.
eco_key = $(STAGE_KEYS) $(1) --stamp $(ECO_KEYS)/$(2).key --undated-spef \
              --settings 'threads $(3) DONT_USE_CELLS=$(DONT_USE)' $(4)
eco_failed_key = $(STAGE_KEYS) $(1) --stamp $(ECO_KEYS)/$(2).failed --undated-spef \
                     --settings 'threads $(3) DONT_USE_CELLS=$(DONT_USE)' $(4)

# A step: name, threads, inputs, results, command variable. A step takes a
# lock, so that a second checkout on the same build folder waits for it
# rather than running it beside it. A step that failed keeps its key as
# failed, and fails again at once while its inputs stay the same, since
# the routes take hours and repeat exactly. Removing NAME.failed from the
# keys' folder runs it again.
define eco_step
	mkdir -p $(ECO_KEYS) $(ECO_RESULTS)
	exec 9> $(ECO_KEYS)/$(1).lock; flock 9; \
	if ls $(4) > /dev/null 2>&1 && $(call eco_key,fresh,$(1),$(2),$(3)); then \
	    touch $(4); \
	elif $(call eco_failed_key,fresh,$(1),$(2),$(3)); then \
	    echo "$(1): failed before on the same inputs" && exit 1; \
	else \
	    rm -f $(ECO_KEYS)/$(1).key $(ECO_KEYS)/$(1).failed; \
	    if $($(5)) && ls $(4) > /dev/null; then \
	        $(call eco_key,stamp,$(1),$(2),$(3)); \
	    else \
	        $(call eco_failed_key,stamp,$(1),$(2),$(3)); exit 1; \
	    fi; \
	fi
endef

ECO_SDC = $(ECO_FROZEN)/6_final.sdc

# ----------------------------------------------------------------------------
# ECO on the routed partition
# ----------------------------------------------------------------------------

# Synthesis, splice and the netlist's database are one step, keyed on the
# sources rather than the netlist, whose source attributes name the folder
# of the checkout.
ECO_SYNTH_INPUTS  = $(ECO_RTL_PATCH) eco/splice_netlist.py designs/d2d_link.json $(sort $(wildcard rtl/*.sv)) \
                    constraints/d2d_link.sdc flow/d2d_link/config.mk flow/lib/sdc.tcl flow/lib/platform.tcl \
                    $(ECO_FROZEN)/1_1_yosys_canonicalize.rtlil $(ECO_FROZEN)/1_2_yosys.v
ECO_SYNTH_OUTPUTS = $(addprefix $(ECO_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc changed_modules.txt 1_synth.odb)
ECO_SYNTH_RUN     = $(MAKE) --no-print-directory eco-synth-run && $(MAKE) --no-print-directory eco-splice && \
                    $(ECO_FIRST_FLOW) do-1_synth

$(ECO_RESULTS)/1_synth.odb: $(ECO_SRC)/.rtl_patched $(ECO_FROZEN)/1_2_yosys.v eco/splice_netlist.py
	$(call eco_step,synth,$(ECO_FIRST_CORES),$(ECO_SYNTH_INPUTS),$(ECO_SYNTH_OUTPUTS),ECO_SYNTH_RUN)

ECO_ENV = ECO_FROZEN_ODB=$(CURDIR)/$(ECO_FROZEN)/6_final.odb \
          ECO_FROZEN_SDC=$(CURDIR)/$(ECO_SDC) \
          ECO_OLD_NETLIST=$(CURDIR)/$(ECO_FROZEN)/1_synth.odb \
          ECO_NEW_NETLIST=$(CURDIR)/$(ECO_RESULTS)/1_synth.odb \
          ECO_CHANGED=$(CURDIR)/$(ECO_RESULTS)/changed_modules.txt \
          ECO_CHAINS=$(CURDIR)/$(ECO_FROZEN_REPORTS)/scan_chains.txt \
          ECO_PARASITICS=$(CURDIR)/$(ECO_FROZEN_SIGNOFF)/parasitics

eco-d2d_link: $(ECO_RESULTS)/d2d_link_typical.lib

# Patch, placement and repair on the routed database, which ends with the
# changed nets unrouted
ECO_PATCH_INPUTS = $(ECO_RESULTS)/1_synth.odb $(ECO_RESULTS)/changed_modules.txt $(ECO_FROZEN)/6_final.odb \
                   $(ECO_SDC) $(ECO_FROZEN)/1_synth.odb $(ECO_FROZEN_REPORTS)/scan_chains.txt \
                   flow/d2d_link/eco.tcl flow/lib/eco.tcl

# The patch times the frozen database on sign-off's parasitics. Every
# sign-off run extracts them again, so the key holds the frozen database
# and the sign-off version in their place.
ECO_PATCH_SETTINGS = $(ECO_FIRST_CORES) $(shell $(SIGNOFF) --version 2>/dev/null)
ECO_PATCH_RUN    = $(ECO_ENV) $(ECO_FIRST_FLOW) RUN_SCRIPT=$(CURDIR)/flow/d2d_link/eco.tcl RUN_LOG_NAME_STEM=6_eco run

$(ECO_RESULTS)/6_eco_repaired.def: $(ECO_RESULTS)/1_synth.odb $(ECO_FROZEN)/6_final.odb \
                                   $(ECO_FROZEN_SIGNOFF)/parasitics/SS.spef flow/d2d_link/eco.tcl flow/lib/eco.tcl
	$(call eco_step,patch,$(ECO_PATCH_SETTINGS),$(ECO_PATCH_INPUTS),$@ $(ECO_RESULTS)/6_eco_repaired.odb,ECO_PATCH_RUN)

# Every net is routed again on the patched placement. Routing the changed
# nets alone with the frozen wires held stalled at 108 violations in the
# kept area, whose density only the whole route can spread (run 030).
ECO_ROUTE_INPUTS = $(ECO_RESULTS)/6_eco_repaired.odb $(ECO_SDC) flow/lib/route_full.tcl
ECO_ROUTE_RUN    = ROUTE_FULL_INPUT=$(CURDIR)/$(ECO_RESULTS)/6_eco_repaired.odb ROUTE_FULL_SDC=$(CURDIR)/$(ECO_SDC) \
                   ROUTE_FULL_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/6_eco_routed \
                       $(ECO_FIRST_FLOW) RUN_SCRIPT=$(CURDIR)/flow/lib/route_full.tcl RUN_LOG_NAME_STEM=6_eco_route run

$(ECO_RESULTS)/6_eco_routed.def: $(ECO_RESULTS)/6_eco_repaired.def flow/lib/route_full.tcl
	$(call eco_step,route,$(ECO_FIRST_CORES),$(ECO_ROUTE_INPUTS),$@ $(ECO_RESULTS)/6_eco_routed.odb,ECO_ROUTE_RUN)

# The decoder's nets, routed, take far more than the placement estimated,
# so the partition is repaired on the extracted first route and then routed
# again along that route's guides. Routing the repair's changed nets alone
# among the first route's wires stopped three times on pins without access
# (DRT-1231) beside the changes, from 22,695 violations (run 031).
ECO_REPAIR_DEPS   = flow/d2d_link/eco_repair.tcl flow/lib/extracted.tcl flow/lib/clock.tcl
ECO_REPAIR_INPUTS = $(ECO_RESULTS)/6_eco_routed.odb $(ECO_FROZEN)/6_final.odb $(ECO_SDC) $(ECO_REPAIR_DEPS)
ECO_REPAIR_RUN    = ECO_REPAIR_INPUT=$(CURDIR)/$(ECO_RESULTS)/6_eco_routed.odb ECO_REPAIR_SDC=$(CURDIR)/$(ECO_SDC) \
                    ECO_FROZEN_ODB=$(CURDIR)/$(ECO_FROZEN)/6_final.odb \
                        $(ECO_STEP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/d2d_link/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_repair run

$(ECO_RESULTS)/6_eco_mended.odb: $(ECO_RESULTS)/6_eco_routed.def $(ECO_REPAIR_DEPS)
	$(call eco_step,repair,$(ECO_CORES),$(ECO_REPAIR_INPUTS),$@,ECO_REPAIR_RUN)

# A second full route of the repair, on a new global route, rerouted the
# frozen nets too and ended 279 ps short at SS after its Vt step, with one
# marker that neither its last iterations nor a local mend cleared (run
# 033). The repair is therefore routed along the first route's guides
# instead. Only the changed nets get a new global route, and the detailed
# router starts from no wires. It stops after 30 iterations, and a route
# that has not ended after 2 h 30 min fails.
ECO_REROUTE_INPUTS = $(ECO_RESULTS)/6_eco_mended.odb $(ECO_RESULTS)/6_eco_routed.odb $(ECO_SDC) \
                     flow/lib/route_guided.tcl
ECO_REROUTED       = $(ECO_RESULTS)/6_eco_rerouted
ECO_REROUTE_RUN    = ROUTE_GUIDED_INPUT=$(CURDIR)/$(ECO_RESULTS)/6_eco_mended.odb ROUTE_GUIDED_SDC=$(CURDIR)/$(ECO_SDC) \
                     ROUTE_GUIDED_ROUTED=$(CURDIR)/$(ECO_RESULTS)/6_eco_routed.odb ROUTE_GUIDED_OUTPUT=$(CURDIR)/$(ECO_REROUTED) \
                     ROUTE_GUIDED_END_ITERATION=30 timeout 150m $(ECO_STEP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/lib/route_guided.tcl RUN_LOG_NAME_STEM=6_eco_reroute run

$(ECO_RESULTS)/6_eco_rerouted.def: $(ECO_RESULTS)/6_eco_mended.odb flow/lib/route_guided.tcl
	$(call eco_step,reroute,$(ECO_CORES) end 30,$(ECO_REROUTE_INPUTS),$@ $(ECO_REROUTED).odb,ECO_REROUTE_RUN)

# Setup on the second route is mended by Vt alone, which needs no routing
ECO_VT_INPUTS = $(ECO_RESULTS)/6_eco_rerouted.odb $(ECO_FROZEN)/6_final.odb constraints/d2d_link.sdc \
                flow/d2d_link/eco_vt.tcl flow/lib/extracted.tcl
ECO_VT_RUN    = ECO_VT_INPUT=$(CURDIR)/$(ECO_RESULTS)/6_eco_rerouted.odb ECO_VT_SDC=$(CURDIR)/constraints/d2d_link.sdc \
                ECO_FROZEN_ODB=$(CURDIR)/$(ECO_FROZEN)/6_final.odb \
                    $(ECO_STEP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/d2d_link/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt run

$(ECO_RESULTS)/6_repaired_routed.odb: $(ECO_RESULTS)/6_eco_rerouted.def flow/d2d_link/eco_vt.tcl flow/lib/extracted.tcl \
                                      constraints/d2d_link.sdc
	$(call eco_step,vt,$(ECO_CORES),$(ECO_VT_INPUTS),$@,ECO_VT_RUN)

ECO_FINISH_INPUTS = $(ECO_RESULTS)/6_repaired_routed.odb $(ECO_SDC) flow/lib/finish_routed.tcl
ECO_FINISH_RUN    = FINISH_ODB=$(CURDIR)/$(ECO_RESULTS)/6_repaired_routed.odb FINISH_SDC=$(CURDIR)/$(ECO_SDC) \
                        $(ECO_STEP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/lib/finish_routed.tcl RUN_LOG_NAME_STEM=6_eco_finish run

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_repaired_routed.odb flow/lib/finish_routed.tcl
	$(call eco_step,finish,$(ECO_CORES),$(ECO_FINISH_INPUTS),$@,ECO_FINISH_RUN)

# The flow's own final report and stream, then the views, one corner a
# session as for the frozen partition
ECO_FINAL_INPUTS  = $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc flow/d2d_link/config.mk \
                    flow/lib/hold_vt.tcl
ECO_FINAL_RESULTS = $(addprefix $(ECO_RESULTS)/6_final.,odb def v spef gds)
ECO_FINAL_RUN     = $(ECO_STEP_FLOW) HOLD_VT_HOLD_MARGIN=$(ECO_HOLD_MARGIN) do-6_report && $(ECO_STEP_FLOW) do-gds

# The top's hold into a PHY input reads the partition's hold from the pin
# to its register. The change's routes took one such register from 2.85 to
# 2.37 ps at FF, and the top then missed by 0.12 ps (run 039b), so the Vt
# pass of the final report holds register inputs to 3 ps here, against 1 ps
# in the frozen partition.
ECO_HOLD_MARGIN = 3

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(call eco_step,final,$(ECO_CORES) hold $(ECO_HOLD_MARGIN),$(ECO_FINAL_INPUTS),$(ECO_FINAL_RESULTS),ECO_FINAL_RUN)

ECO_VIEW_RUN     = $(ECO_STEP_FLOW) VIEW_SOURCE=6_final VIEWS_DIR=$(CURDIR)/$(ECO_RESULTS) \
                   RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl
ECO_VIEWS_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef flow/lib/views.tcl
ECO_VIEWS        = $(ECO_RESULTS)/d2d_link.lef $(addprefix $(ECO_RESULTS)/d2d_link_,slow.lib fast.lib typical.lib)
ECO_VIEWS_RUN    = $(ECO_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run && \
                   $(ECO_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run && \
                   $(ECO_VIEW_RUN) CORNERS=typical RUN_LOG_NAME_STEM=views_typical run

$(ECO_RESULTS)/d2d_link_typical.lib: $(ECO_RESULTS)/6_final.gds
	$(call eco_step,views,$(ECO_CORES),$(ECO_VIEWS_INPUTS),$(ECO_VIEWS),ECO_VIEWS_RUN)

# The top is not built again. Its frozen DEF is read against the changed
# partition's abstract, and its stream takes the changed partition's GDS.
# Its own wires are the frozen top's, so the flow's SPEF of the frozen top
# serves its hand-off views.
ECO_TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/d2d_top/config.mk WORK_HOME=$(CURDIR)/$(ECO_TOP_WORK) \
               LINK_VIEWS=$(CURDIR)/$(ECO_RESULTS) LINK_ROUTED=$(CURDIR)/$(ECO_RESULTS)

eco-d2d_top: $(ECO_TOP_RESULTS)/6_final.gds

$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_RESULTS)/d2d_link_typical.lib $(TOP_RESULTS)/6_final.def flow/d2d_top/eco.tcl
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.spef $(ECO_TOP_RESULTS)/
	$(ECO_TOP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/d2d_top/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	test -f $@

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.odb
	$(ECO_TOP_FLOW) do-gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-d2d_link_eco: eco-src eco-d2d_link
	$(SIGNOFF) run signoff/d2d_link_eco.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-d2d_top_eco: eco-src eco-d2d_top
	$(SIGNOFF) run signoff/d2d_top_eco.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# Utilization of the changed partition, held to 52.0 to 54.0%
targets-d2d_link_eco: eco-d2d_link
	CHECK_LEVEL=d2d_link_eco CHECK_STAGE=final CHECK_ODB=$(ECO_RESULTS)/6_final.odb \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# Scan shift through the changed partition's chains, as the patch stitched
# them
.PHONY: scan-check-eco
scan-check-eco: eco-d2d_link
	$(SCAN_CHECK) --odb $(ECO_RESULTS)/6_final.odb --chains $(ECO_WORK)/reports/asap7/d2d_link/base/scan_chains.txt \
	    --out $(SCAN_OUT)/d2d_link_eco

eco-clean:
	rm -rf $(ECO_DIR)
