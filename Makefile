# ============================================================================
# Makefile : Borba-D2D flow targets
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD  ?= openroad

# Scratch files of the tools stay in the build folder.
export TMPDIR := $(CURDIR)/build/tmp
$(shell mkdir -p $(TMPDIR))

# The platform sets its own list, so this one goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's own Makefile fails under parallel jobs (a stage's files are
# missed), so it always runs one job at a time.
ORFS_AT = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
          FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(1) DONT_USE_CELLS='$(DONT_USE)'
ORFS    = $(call ORFS_AT,$(NUM_CORES))

# The keyed stages of both levels run at FLOW_CORES threads whatever
# NUM_CORES is, because their results repeat exactly only at a fixed count
# and the stage keys hold it. A target that needs only a level's netlist
# would otherwise rebuild the level at its own count.
FLOW_CORES ?= 10

# A trial of the partition can run in a folder of its own under build/.
LINK_WORK    ?= build/d2d_link
LINK_FLOW     = $(call ORFS_AT,$(FLOW_CORES)) DESIGN_CONFIG=$(CURDIR)/flow/d2d_link/config.mk \
                WORK_HOME=$(CURDIR)/$(LINK_WORK)
LINK_RESULTS  = $(LINK_WORK)/results/asap7/d2d_link/base

# Stage keys
#
# A checkout is laid anew for each run, so make's dates say nothing about
# the build folder. Before a level's flow, each stage whose key (the
# content of the files it reads, the tools and the thread count) matches
# the one stored with its results is kept, and the first that differs is
# built again with every stage after it. The files of each stage are listed
# in the level's config.mk.
STAGE_KEYS  = python3 scripts/stage_keys.py
STAGE_LISTS = $(foreach stage,1 2 3 4 5 6,print-STAGE_FILES_$(stage))
LINK_KEYS   = $(LINK_FLOW) $(STAGE_LISTS) | $(STAGE_KEYS) --work $(LINK_WORK) --design d2d_link \
              --cores $(FLOW_CORES) --settings 'DONT_USE_CELLS=$(DONT_USE)'

# One stage of a level's flow, then its key: flow, keys, target, stage. A
# stage that the check kept is not run again.
define keyed_stage
	$(2) kept --stage $(4) || { $(1) $(3) && $(2) record --stage $(4); }
endef

# ----------------------------------------------------------------------------
# d2d_link
# ----------------------------------------------------------------------------

.PHONY: synth-d2d_link floorplan-d2d_link place-d2d_link cts-d2d_link route-d2d_link final-d2d_link
.PHONY: check-floorplan-d2d_link test-check-floorplan-d2d_link views-d2d_link clean-d2d_link
.PHONY: check-place-d2d_link test-check-place-d2d_link

.PHONY: model
model:
	$(MAKE) -C model

synth-d2d_link:
	$(LINK_KEYS) check
	$(call keyed_stage,$(LINK_FLOW),$(LINK_KEYS),synth,1)

floorplan-d2d_link: synth-d2d_link
	$(call keyed_stage,$(LINK_FLOW),$(LINK_KEYS),floorplan,2)

place-d2d_link: floorplan-d2d_link
	$(call keyed_stage,$(LINK_FLOW),$(LINK_KEYS),place,3)

cts-d2d_link: place-d2d_link
	$(call keyed_stage,$(LINK_FLOW),$(LINK_KEYS),cts,4)

route-d2d_link: cts-d2d_link
	$(call keyed_stage,$(LINK_FLOW),$(LINK_KEYS),route,5)

final-d2d_link: route-d2d_link
	$(call keyed_stage,$(LINK_FLOW),$(LINK_KEYS),finish,6)

LINK_PLACED = $(LINK_RESULTS)/3_place.odb
LINK_BAD    = $(LINK_WORK)/checks/floorplan_bad.odb

check-floorplan-d2d_link: place-d2d_link
	CHECK_LEVEL=d2d_link CHECK_ODB=$(LINK_PLACED) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# The check must fail on a placed database with a turned macro, a moved
# clock pin and two PHY pins swapped, and on a partition after the late
# change at 50% and at 55% utilization.
test-check-floorplan-d2d_link: place-d2d_link
	mkdir -p $(dir $(LINK_BAD))
	CASE_ODB=$(LINK_PLACED) CASE_OUT=$(LINK_BAD) \
	    $(OPENROAD) -exit -no_init -no_splash tests/cases/floorplan_bad.tcl
	! CHECK_LEVEL=d2d_link CHECK_ODB=$(LINK_BAD) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(LINK_BAD:.odb=.log)
	grep -q "placed R90" $(LINK_BAD:.odb=.log)
	grep -q "out of lane order" $(LINK_BAD:.odb=.log)
	grep -q "clk at x" $(LINK_BAD:.odb=.log)
	grep -q "forks or breaks" $(LINK_BAD:.odb=.log)
	grep "CHECK FLOORPLAN FAIL" $(LINK_BAD:.odb=.log)
	for pct in 50 55; do \
	    CASE_ODB=$(LINK_PLACED) CASE_PCT=$$pct CASE_OUT=$(LINK_WORK)/checks/utilization_$$pct.odb \
	        $(OPENROAD) -exit -no_init -no_splash tests/cases/utilization_bad.tcl || exit 1; \
	    ! CHECK_LEVEL=d2d_link_eco CHECK_STAGE=final CHECK_ODB=$(LINK_WORK)/checks/utilization_$$pct.odb \
	        $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl \
	        > $(LINK_WORK)/checks/utilization_$$pct.log || exit 1; \
	    grep "FAIL  utilization $$pct\.[0-9]% .* outside 52.0 to 54.0%" $(LINK_WORK)/checks/utilization_$$pct.log || exit 1; \
	done

# Constraints, macros and supplies of the placed partition, checked in the
# flow's environment for its libraries. The constraints are those of mode
# func, because the flow's own reading cuts scan_en and test_mode, which
# leaves every scan-enable pin without a timed path.
LINK_LOGS     = $(LINK_WORK)/logs/asap7/d2d_link/base
LINK_CASES    = $(LINK_WORK)/checks
LINK_CHECK    = $(LINK_FLOW) RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl run
LINK_SDC      = $(CURDIR)/constraints/d2d_link_func.sdc

check-place-d2d_link: place-d2d_link
	CHECK_ODB=$(CURDIR)/$(LINK_PLACED) CHECK_SDC=$(LINK_SDC) \
	    $(LINK_CHECK) RUN_LOG_NAME_STEM=check_place

# One bad case a class of fault: the check must fail on each, for the
# reason given.
define expect_place_failure
	! CHECK_ODB=$(CURDIR)/$(1) CHECK_SDC=$(2) $(LINK_CHECK) RUN_LOG_NAME_STEM=check_place_$(3)
	grep -q "CHECK PLACE FAIL" $(LINK_LOGS)/check_place_$(3).log
	grep "$(4)" $(LINK_LOGS)/check_place_$(3).log
endef

test-check-place-d2d_link: place-d2d_link
	mkdir -p $(LINK_CASES)
	for case in unconstrained macros supply; do \
	    CASE_ODB=$(LINK_PLACED) CASE_OUT=$(LINK_CASES)/place_$$case.odb \
	        $(OPENROAD) -exit -no_init -no_splash tests/cases/place_$$case.tcl || exit 1; \
	done
	$(call expect_place_failure,$(LINK_PLACED),$(CURDIR)/tests/cases/place_unmatched.sdc,unmatched,unmatched name)
	$(call expect_place_failure,$(LINK_CASES)/place_unconstrained.odb,$(LINK_SDC),unconstrained,unconstrained endpoint)
	$(call expect_place_failure,$(LINK_CASES)/place_macros.odb,$(LINK_SDC),macros,is placed R90)
	grep -q "lies outside the core" $(LINK_LOGS)/check_place_macros.log
	grep -q "overlaps" $(LINK_LOGS)/check_place_macros.log
	grep -q "off their tracks" $(LINK_LOGS)/check_place_macros.log
	grep -q "is not placed" $(LINK_LOGS)/check_place_macros.log
	$(call expect_place_failure,$(LINK_CASES)/place_supply.odb,$(LINK_SDC),supply,supply pins unconnected)

# Views of the partition for the top, one corner a session, because with
# both corners loaded the fast view takes the slow clock to output.
LINK_VIEW_SOURCE ?= 6_final
LINK_VIEWS_DIR   ?= $(CURDIR)/$(LINK_RESULTS)
LINK_VIEW_RUN     = $(LINK_FLOW) VIEW_SOURCE=$(LINK_VIEW_SOURCE) VIEWS_DIR=$(LINK_VIEWS_DIR) \
                    RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl

# The views are kept while their key holds, so that the top's keys hold too.
LINK_VIEW_KEY    = $(STAGE_KEYS) $(1) --stamp $(LINK_VIEWS_DIR)/views.key --settings 'VIEW_SOURCE=$(LINK_VIEW_SOURCE)' \
                   $(LINK_RESULTS)/$(LINK_VIEW_SOURCE).odb $(LINK_RESULTS)/$(LINK_VIEW_SOURCE).spef flow/lib/views.tcl

views-d2d_link:
	mkdir -p $(LINK_VIEWS_DIR)
	if ! $(call LINK_VIEW_KEY,fresh); then \
	    $(LINK_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run && \
	    $(LINK_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run && \
	    $(LINK_VIEW_RUN) CORNERS=typical RUN_LOG_NAME_STEM=views_typical run && \
	    $(call LINK_VIEW_KEY,stamp); \
	fi

clean-d2d_link:
	rm -rf $(LINK_WORK)

# ----------------------------------------------------------------------------
# d2d_top
# ----------------------------------------------------------------------------

# The top takes the partition's views from its results, or from LINK_VIEWS,
# and its routed database and GDS from beside the views, or from
# LINK_ROUTED.
LINK_VIEWS  ?= $(CURDIR)/$(LINK_RESULTS)
LINK_ROUTED ?= $(LINK_VIEWS)
TOP_FLOW     = $(call ORFS_AT,$(FLOW_CORES)) DESIGN_CONFIG=$(CURDIR)/flow/d2d_top/config.mk \
               LINK_VIEWS=$(LINK_VIEWS) LINK_ROUTED=$(LINK_ROUTED)
TOP_RESULTS  = build/d2d_top/results/asap7/d2d_top/base
TOP_KEYS     = $(TOP_FLOW) $(STAGE_LISTS) | $(STAGE_KEYS) --work build/d2d_top --design d2d_top \
               --cores $(FLOW_CORES) --settings 'DONT_USE_CELLS=$(DONT_USE)'

.PHONY: synth-d2d_top floorplan-d2d_top place-d2d_top cts-d2d_top route-d2d_top final-d2d_top
.PHONY: check-floorplan-d2d_top test-check-floorplan-d2d_top clean-d2d_top

# The netlist alone, which early sign-off reads. Without the partition's
# views, the partition is a black box with its RTL's ports.
synth-d2d_top:
	$(TOP_KEYS) check
	$(TOP_FLOW) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v

floorplan-d2d_top: synth-d2d_top
	$(call keyed_stage,$(TOP_FLOW),$(TOP_KEYS),synth,1)
	$(call keyed_stage,$(TOP_FLOW),$(TOP_KEYS),floorplan,2)

place-d2d_top: floorplan-d2d_top
	$(call keyed_stage,$(TOP_FLOW),$(TOP_KEYS),place,3)

cts-d2d_top: place-d2d_top
	$(call keyed_stage,$(TOP_FLOW),$(TOP_KEYS),cts,4)

route-d2d_top: cts-d2d_top
	$(call keyed_stage,$(TOP_FLOW),$(TOP_KEYS),route,5)

final-d2d_top: route-d2d_top
	$(call keyed_stage,$(MAKE) --no-print-directory,$(TOP_KEYS),finish-steps-d2d_top,6)

# Hold and slew are repaired on the routed top's extracted wires, and the
# top is routed again along its own global route, in place of the flow's
# density fill, which the platform does not use. The flow's final report and
# stream follow. Routing only the changed nets among held wires left 262
# spacing and end-of-line violations against them, which the router does not
# check, and a fresh global route moved the clock wires (run 031).
TOP_REPAIR_ENV = REPAIR_INPUT_ODB=$(CURDIR)/$(TOP_RESULTS)/5_route.odb \
                 REPAIR_INPUT_SDC=$(CURDIR)/$(TOP_RESULTS)/5_route.sdc
TOP_REPAIRED   = $(CURDIR)/$(TOP_RESULTS)/6_repaired

.PHONY: finish-steps-d2d_top
finish-steps-d2d_top:
	rm -f $(TOP_REPAIRED)*
	$(TOP_REPAIR_ENV) $(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/d2d_top/repair.tcl RUN_LOG_NAME_STEM=6_repair run
	FINISH_ODB=$(TOP_REPAIRED)_routed.odb FINISH_SDC=$(CURDIR)/$(TOP_RESULTS)/5_route.sdc \
	    $(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/lib/finish_routed.tcl RUN_LOG_NAME_STEM=6_repair_finish run
	$(TOP_FLOW) do-6_report
	$(TOP_FLOW) do-gds

TOP_PLACED = $(TOP_RESULTS)/3_place.odb
TOP_BAD    = build/d2d_top/checks/floorplan_bad.odb

check-floorplan-d2d_top: place-d2d_top
	CHECK_LEVEL=d2d_top CHECK_ODB=$(TOP_PLACED) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# The check must fail on a placed top with one partition off its strip and
# a channel wider than 10 um.
test-check-floorplan-d2d_top: place-d2d_top
	mkdir -p $(dir $(TOP_BAD))
	CASE_ODB=$(TOP_PLACED) CASE_OUT=$(TOP_BAD) \
	    $(OPENROAD) -exit -no_init -no_splash tests/cases/floorplan_top_bad.tcl
	! CHECK_LEVEL=d2d_top CHECK_ODB=$(TOP_BAD) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(TOP_BAD:.odb=.log)
	grep -q "stands on a strip of" $(TOP_BAD:.odb=.log)
	grep -q "channel of" $(TOP_BAD:.odb=.log)
	grep -q "PHY pins not above their top pins" $(TOP_BAD:.odb=.log)
	grep -q "leaves synchronizer u_reset_sync/u_apb_reset" $(TOP_BAD:.odb=.log)
	grep "CHECK FLOORPLAN FAIL" $(TOP_BAD:.odb=.log)

clean-d2d_top:
	rm -rf build/d2d_top


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The routed layouts in doc/images are the flow's own final pictures,
# scaled down.
.PHONY: pictures
pictures:
	convert $(LINK_WORK)/reports/asap7/d2d_link/base/final_all.webp.png -resize 400x -colors 32 -strip \
	    doc/images/d2d_link_routed.png
	convert build/d2d_top/reports/asap7/d2d_top/base/final_all.webp.png -resize 960x -colors 32 -strip \
	    doc/images/d2d_top_routed.png
	convert build/eco/d2d_link/reports/asap7/d2d_link/base/final_all.webp.png -resize 400x -colors 32 -strip \
	    doc/images/d2d_link_eco_routed.png

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

RESET_OUT      = build/reset-check
RESET_CASE     = tests/cases/reset_d2d_axi_out_slice.sv
RESET_ECO_OUT  = $(RESET_OUT)/eco
RESET_ECO_CASE = tests/cases/reset_d2d_axi_manager.sv

.PHONY: reset-check test-reset-check reset-check-eco test-reset-check-eco

# Every run goes, and the target fails if any of them failed.
reset-check: synth-d2d_link
	status=0; \
	scripts/reset_check.sh d2d_link --out $(RESET_OUT) || status=1; \
	scripts/reset_check.sh d2d_top --out $(RESET_OUT) || status=1; \
	scripts/reset_check.sh d2d_link --netlist $(LINK_RESULTS)/1_2_yosys.v --out $(RESET_OUT) || status=1; \
	exit $$status

# The check must fail on an output slice whose valid has no reset.
test-reset-check:
	mkdir -p $(RESET_OUT)
	! scripts/reset_check.sh d2d_link --case $(RESET_CASE) --out $(RESET_OUT) > $(RESET_OUT)/case.log 2>&1
	grep -q "axi_awvalid = x in reset" $(RESET_OUT)/case.log
	grep -q "axi_awvalid = x in cycle 1 after reset" $(RESET_OUT)/case.log
	grep "RESET CHECK FAIL" $(RESET_OUT)/case.log

# The changed design, from the patched copy and the spliced netlist. Its
# synthesis is not started here, so a missing netlist fails its run.
reset-check-eco: eco-src
	status=0; \
	scripts/reset_check.sh d2d_link --src $(ECO_SRC) --out $(RESET_ECO_OUT) || status=1; \
	scripts/reset_check.sh d2d_top --src $(ECO_SRC) --out $(RESET_ECO_OUT) || status=1; \
	scripts/reset_check.sh d2d_link --src $(ECO_SRC) --netlist $(ECO_RESULTS)/1_2_yosys.v \
	    --out $(RESET_ECO_OUT) || status=1; \
	exit $$status

# The check must fail on a manager that takes codes 6 and 7 from the
# decoder unqualified.
test-reset-check-eco: eco-src
	mkdir -p $(RESET_ECO_OUT)
	! scripts/reset_check.sh d2d_link --src $(ECO_SRC) --case $(RESET_ECO_CASE) --out $(RESET_ECO_OUT) \
	    > $(RESET_ECO_OUT)/case.log 2>&1
	grep -q "err_event = X0 in cycle 1 after reset" $(RESET_ECO_OUT)/case.log
	grep "RESET CHECK FAIL" $(RESET_ECO_OUT)/case.log


# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_STAGE   ?= 3_place
SCAN_OUT      = build/scan-check
SCAN_CHECK    = python3 scripts/scan_check.py
LINK_REPORTS  = $(LINK_WORK)/reports/asap7/d2d_link/base
TOP_REPORTS   = build/d2d_top/reports/asap7/d2d_top/base
LINK_SCAN_ODB = $(LINK_RESULTS)/$(SCAN_STAGE).odb
LINK_CHAINS   = $(LINK_REPORTS)/scan_chains.txt

.PHONY: scan-check scan-check-d2d_link scan-check-d2d_top test-scan-check

scan-check: scan-check-d2d_link scan-check-d2d_top

scan-check-d2d_link:
	$(SCAN_CHECK) --odb $(LINK_SCAN_ODB) --chains $(LINK_CHAINS) --out $(SCAN_OUT)/d2d_link

# The top holds eight copies of the partition's netlist.
scan-check-d2d_top:
	$(SCAN_CHECK) --odb $(TOP_RESULTS)/$(SCAN_STAGE).odb --chains $(TOP_REPORTS)/scan_chains.txt \
	    --link-odb $(LINK_SCAN_ODB) --link-chains $(LINK_CHAINS) --out $(SCAN_OUT)/d2d_top

# The check must fail on a partition with one flop skipped and one SI on
# another chain, and must not pass without its report or on a report that
# names a flop the netlist lacks.
SCAN_CASES = $(SCAN_OUT)/cases

test-scan-check:
	mkdir -p $(SCAN_CASES)
	CASE_ODB=$(LINK_SCAN_ODB) CASE_CHAINS=$(LINK_CHAINS) \
	    CASE_OUT=$(SCAN_CASES)/scan_broken.odb $(OPENROAD) -exit -no_init -no_splash tests/cases/scan_broken.tcl
	! $(SCAN_CHECK) --odb $(SCAN_CASES)/scan_broken.odb --chains $(LINK_CHAINS) \
	    --out $(SCAN_CASES)/scan_broken > $(SCAN_CASES)/scan_broken.log
	grep -q "^FAIL chain 2 .* returns the pattern \(inverted \)\?after" $(SCAN_CASES)/scan_broken.log
	grep -q "^FAIL chain 7 .* returns the pattern at no delay" $(SCAN_CASES)/scan_broken.log
	grep -q "2 of 10 chains do not return the pattern" $(SCAN_CASES)/scan_broken.log
	grep "SCAN CHECK FAIL" $(SCAN_CASES)/scan_broken.log
	! $(SCAN_CHECK) --odb $(LINK_SCAN_ODB) --chains $(SCAN_CASES)/none.txt \
	    --out $(SCAN_CASES)/scan_none > $(SCAN_CASES)/scan_none.log
	grep "no chain report" $(SCAN_CASES)/scan_none.log
	sed '2s/.*/  no_such_flop/' $(LINK_CHAINS) > $(SCAN_CASES)/scan_stranger.txt
	! $(SCAN_CHECK) --odb $(LINK_SCAN_ODB) --chains $(SCAN_CASES)/scan_stranger.txt \
	    --out $(SCAN_CASES)/scan_stranger > $(SCAN_CASES)/scan_stranger.log
	grep "no_such_flop is not a scan flop" $(SCAN_CASES)/scan_stranger.log

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Both levels from their sign-off runs' outputs, one session a mode and corner.
FLAT_TOP_OUT  ?= build/signoff/d2d_top
FLAT_LINK_OUT ?= build/signoff/d2d_link
FLAT_RESULTS  ?= build/flat
FLAT_CASE      = $(FLAT_RESULTS)/spef_cut

.PHONY: flat-timing flat-timing-eco test-flat-timing

flat-timing:
	scripts/flat_timing.sh $(FLAT_TOP_OUT)/layout/final.v $(FLAT_TOP_OUT)/parasitics \
	    $(FLAT_LINK_OUT)/layout/final.v $(FLAT_LINK_OUT)/parasitics $(FLAT_RESULTS)

# The same across the changed partition and the unchanged top
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=build/signoff/d2d_top_eco \
	    FLAT_LINK_OUT=build/signoff/d2d_link_eco FLAT_RESULTS=build/flat-eco

# The check must fail on a partition SPEF that lost its clock tree nets.
test-flat-timing:
	mkdir -p $(FLAT_CASE)/parasitics
	CASE_SPEF=$(FLAT_LINK_OUT)/parasitics/SS.spef CASE_OUT=$(FLAT_CASE)/parasitics/SS.spef \
	    tclsh tests/cases/flat_spef_cut.tcl
	! FLAT_MODES=func FLAT_CORNERS=SS scripts/flat_timing.sh \
	    $(FLAT_TOP_OUT)/layout/final.v $(FLAT_TOP_OUT)/parasitics \
	    $(FLAT_LINK_OUT)/layout/final.v $(FLAT_CASE)/parasitics $(FLAT_CASE) > $(FLAT_CASE).log
	grep -q "loaded nets unannotated by the SPEF" $(FLAT_CASE).log
	grep "FLAT TIMING FAIL" $(FLAT_CASE).log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
#
# make signoff rebuilds both levels to GDS from the checkout, takes the
# late change as an ECO on the finished partition, runs the command in full
# on the frozen and the changed levels and then the project's own scripts.
# Every step runs, and the target fails if any of them failed. Each
# partition run stays in build/signoff, where the top's levels check reads
# it.
#
# Steps that share no files run side by side, with the threads split
# between them. The top's flow reads the partition's views, so they are
# written first. Beside the top's flow goes the partition's sign-off, and
# beside the top's sign-off go the ECO with both ECO sign-offs and the
# scripts on the finished databases.

# make signoff SIGNOFF_FLAGS=--record writes the figures of each level's
# run to runs/signoff.csv.
#
# The flow of each level runs at FLOW_CORES threads, and the steps beside
# it share what is left.
SIGNOFF       ?= signoff
SIGNOFF_FLAGS ?=
SIGNOFF_LOG    = build/signoff/steps.txt
SIDE_CORES    = $(shell echo $$(( $(NUM_CORES) - $(FLOW_CORES) > 1 ? $(NUM_CORES) - $(FLOW_CORES) : 1 )))
SIDE_BY_SIDE  = $(MAKE) --no-print-directory --output-sync=target -j 3

.PHONY: signoff signoff-d2d_link signoff-d2d_top targets-d2d_link targets-d2d_top scan-check-final
.PHONY: signoff-run-d2d_link signoff-run-d2d_top signoff-views signoff-scripts
.PHONY: signoff-eco-chain signoff-reset-chain signoff-handoff-chain

scan-check-final:
	$(MAKE) --no-print-directory scan-check SCAN_STAGE=6_final

# One step, with its verdict in the log. It never stops the others. The
# flows take FLOW_CORES threads, and each step beside them the rest. The
# ECO's placement and routes keep their own pinned counts (eco/eco.mk).
# The ECO's sign-offs come after its second route, by which time the
# top's sign-off beside them has mostly ended, so they take FLOW_CORES.
CORES_signoff-views             = $(FLOW_CORES)
CORES_final-d2d_top             = $(FLOW_CORES)
CORES_signoff-run-d2d_top       = $(SIDE_CORES)
CORES_signoff-run-d2d_link      = $(SIDE_CORES)
CORES_eco-d2d_link              = $(SIDE_CORES)
CORES_signoff-d2d_link_eco      = $(FLOW_CORES)
CORES_eco-d2d_top               = $(SIDE_CORES)
CORES_signoff-d2d_top_eco       = $(FLOW_CORES)
CORES_signoff-scripts           = $(SIDE_CORES)

step-%:
	@if $(MAKE) --no-print-directory $* NUM_CORES=$(or $(CORES_$*),$(NUM_CORES)); then \
	    echo "PASS  $*" >> $(SIGNOFF_LOG); \
	else \
	    echo "FAIL  $*" >> $(SIGNOFF_LOG); \
	fi

signoff:
	mkdir -p $(dir $(SIGNOFF_LOG))
	: > $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory step-signoff-views
	$(SIDE_BY_SIDE) step-final-d2d_top step-signoff-run-d2d_link signoff-reset-chain
	$(SIDE_BY_SIDE) step-signoff-run-d2d_top signoff-eco-chain step-signoff-scripts
	$(SIDE_BY_SIDE) step-flat-timing step-flat-timing-eco signoff-handoff-chain
	$(MAKE) --no-print-directory step-test-flat-timing
	cat $(SIGNOFF_LOG)
	! grep -q "^FAIL" $(SIGNOFF_LOG)

signoff-eco-chain:
	$(MAKE) --no-print-directory step-eco-d2d_link
	$(MAKE) --no-print-directory step-reset-check-eco
	$(MAKE) --no-print-directory step-test-reset-check-eco
	$(MAKE) --no-print-directory step-targets-d2d_link_eco
	$(MAKE) --no-print-directory step-scan-check-eco
	$(MAKE) --no-print-directory step-signoff-d2d_link_eco
	$(MAKE) --no-print-directory step-eco-d2d_top
	$(MAKE) --no-print-directory step-signoff-d2d_top_eco

signoff-reset-chain:
	$(MAKE) --no-print-directory step-reset-check
	$(MAKE) --no-print-directory step-test-reset-check

signoff-handoff-chain:
	$(MAKE) --no-print-directory step-handoff
	$(MAKE) --no-print-directory step-test-handoff
	$(MAKE) --no-print-directory step-handoff-eco

signoff-views: final-d2d_link
	$(MAKE) --no-print-directory views-d2d_link

signoff-run-d2d_link:
	$(SIGNOFF) run signoff/d2d_link.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-run-d2d_top:
	$(SIGNOFF) run signoff/d2d_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-scripts:
	status=0; \
	for target in targets-d2d_link targets-d2d_top scan-check-final test-scan-check; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

signoff-d2d_link: final-d2d_link
	$(MAKE) --no-print-directory views-d2d_link
	$(SIGNOFF) run signoff/d2d_link.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-d2d_top: final-d2d_top
	$(SIGNOFF) run signoff/d2d_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# Floorplan, scan and Vt targets on the finished databases
targets-d2d_link: final-d2d_link
	CHECK_LEVEL=d2d_link CHECK_STAGE=final CHECK_ODB=$(LINK_RESULTS)/6_final.odb \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

targets-d2d_top: final-d2d_top
	CHECK_LEVEL=d2d_top CHECK_STAGE=final CHECK_ODB=$(TOP_RESULTS)/6_final.odb \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_OUT     = build/ci
CI_TIMES   = $(CI_OUT)/times.txt
FUNCTION   = lock,design,bench,coverage,mutants

# The function checks of both levels and the flow run side by side. With a
# third of five threads each, the top's checks took 3,147 s, nearly all of
# it mutants, against 2,689 s for the flow's chain and 472 s for the
# partition's checks, so the top's checks take half the threads, the
# partition's a sixth and the chain the rest. The top's synthesis and early
# sign-off, one thread in all, run beside the partition's flow. Each step's
# time goes to CI_TIMES.
CI_TOP_CORES   = $(shell echo $$(( $(NUM_CORES) / 2 > 1 ? $(NUM_CORES) / 2 : 1 )))
CI_LINK_CORES  = $(shell echo $$(( $(NUM_CORES) / 6 > 1 ? $(NUM_CORES) / 6 : 1 )))
CI_CHAIN_CORES = $(shell echo $$(( $(NUM_CORES) - $(CI_TOP_CORES) - $(CI_LINK_CORES) > 1 ? \
                     $(NUM_CORES) - $(CI_TOP_CORES) - $(CI_LINK_CORES) : 1 )))
CI_BRANCHES    = ci-function-d2d_link ci-function-d2d_top ci-chain ci-top-chain

define timed
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); status=0; $(2) || status=$$?; \
	    echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(CI_TIMES); exit $$status
endef

.PHONY: ci ci-function ci-function-d2d_link ci-function-d2d_top ci-chain ci-top-chain ci-model ci-flow
.PHONY: ci-early ci-early-d2d_link ci-early-d2d_top ci-reset

ci:
	mkdir -p $(CI_OUT)
	: > $(CI_TIMES)
	status=0; \
	$(MAKE) --no-print-directory --output-sync=target -j 4 $(CI_BRANCHES) || status=1; \
	cat $(CI_TIMES); \
	exit $$status

ci-function: ci-function-d2d_link ci-function-d2d_top

ci-function-d2d_link:
	$(call timed,$@,$(SIGNOFF) run signoff/d2d_link.toml --only $(FUNCTION) -j $(CI_LINK_CORES) --out $(CI_OUT)/function-d2d_link)

ci-function-d2d_top:
	$(call timed,$@,$(SIGNOFF) run signoff/d2d_top.toml --only $(FUNCTION) -j $(CI_TOP_CORES) --out $(CI_OUT)/function-d2d_top)

# The flow's steps share one partition folder, so they run in order.
ci-chain:
	$(call timed,ci-model,$(MAKE) -j1 --no-print-directory ci-model NUM_CORES=$(CI_CHAIN_CORES))
	$(call timed,ci-flow,$(MAKE) -j1 --no-print-directory ci-flow NUM_CORES=$(CI_CHAIN_CORES) \
	    FLOW_CORES=$(CI_CHAIN_CORES))
	$(call timed,ci-early-d2d_link,$(MAKE) -j1 --no-print-directory ci-early-d2d_link NUM_CORES=$(CI_CHAIN_CORES) \
	    FLOW_CORES=$(CI_CHAIN_CORES))
	$(call timed,ci-reset,$(MAKE) -j1 --no-print-directory ci-reset NUM_CORES=$(CI_CHAIN_CORES) \
	    FLOW_CORES=$(CI_CHAIN_CORES))

ci-top-chain:
	$(call timed,ci-synth-d2d_top,$(MAKE) -j1 --no-print-directory synth-d2d_top NUM_CORES=1 FLOW_CORES=1)
	$(call timed,ci-early-d2d_top,$(MAKE) -j1 --no-print-directory ci-early-d2d_top NUM_CORES=1 FLOW_CORES=1)

ci-model:
	python3 model/d2d_ref.py --selftest

ci-reset: reset-check test-reset-check

ci-flow: check-place-d2d_link test-check-place-d2d_link
ci-flow: check-floorplan-d2d_link test-check-floorplan-d2d_link
ci-flow: ci-scan

# Scan shift through the placed partition's chains
.PHONY: ci-scan
ci-scan: place-d2d_link
	$(MAKE) --no-print-directory scan-check-d2d_link test-scan-check

# Each on what its level's flow has built, which ci-chain and ci-top-chain
# build first
ci-early: ci-early-d2d_link ci-early-d2d_top

ci-early-d2d_link:
	$(SIGNOFF) run signoff/d2d_link.toml --early $(LINK_PLACED) -j $(NUM_CORES) --out $(CI_OUT)/early-d2d_link

ci-early-d2d_top:
	$(SIGNOFF) run signoff/d2d_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(NUM_CORES) --out $(CI_OUT)/early-d2d_top

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
#
# make handoff writes the views of both levels into build/handoff/LEVEL from
# their finished databases, with a manifest that names the source of every
# file. No stage of the flow runs here, so a missing database, GDS or
# parasitics file stops the target. HANDOFF_LEVEL=eco hands off the late
# change's databases by the same rules.

HANDOFF_LEVEL ?= frozen

ifeq ($(HANDOFF_LEVEL),frozen)
HANDOFF_LINK_WORK    ?= $(LINK_WORK)
HANDOFF_TOP_WORK     ?= build/d2d_top
HANDOFF_LINK_SIGNOFF ?= build/signoff/d2d_link
HANDOFF_TOP_SIGNOFF  ?= build/signoff/d2d_top
else ifeq ($(HANDOFF_LEVEL),eco)
HANDOFF_LINK_WORK    ?= build/eco/d2d_link
HANDOFF_TOP_WORK     ?= build/eco/d2d_top
HANDOFF_LINK_SIGNOFF ?= build/signoff/d2d_link_eco
HANDOFF_TOP_SIGNOFF  ?= build/signoff/d2d_top_eco
else
$(error HANDOFF_LEVEL is frozen or eco, not '$(HANDOFF_LEVEL)')
endif

HANDOFF_DIR     ?= build/handoff/$(HANDOFF_LEVEL)
HANDOFF_CORNERS  = slow fast typical
HANDOFF_MODES    = func shift
HANDOFF_RESULTS_d2d_link = $(HANDOFF_LINK_WORK)/results/asap7/d2d_link/base
HANDOFF_RESULTS_d2d_top  = $(HANDOFF_TOP_WORK)/results/asap7/d2d_top/base
HANDOFF_SIGNOFF_d2d_link = $(HANDOFF_LINK_SIGNOFF)
HANDOFF_SIGNOFF_d2d_top  = $(HANDOFF_TOP_SIGNOFF)

# The top is timed with the partition's hand-off views. Its configuration
# names no typical corner, so the list is given here.
HANDOFF_BLOCK_SDC_d2d_link = constraints/d2d_link.sdc
HANDOFF_BLOCK_SDC_d2d_top  = constraints/d2d_top.sdc

HANDOFF_FLOW_d2d_link = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/d2d_link/config.mk \
                        WORK_HOME=$(CURDIR)/$(HANDOFF_LINK_WORK)
HANDOFF_FLOW_d2d_top  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/d2d_top/config.mk \
                        WORK_HOME=$(CURDIR)/$(HANDOFF_TOP_WORK) \
                        BLOCK_SDC=$(CURDIR)/constraints/d2d_top.sdc \
                        LINK_VIEWS=$(CURDIR)/$(HANDOFF_DIR)/d2d_link \
                        LINK_ROUTED=$(CURDIR)/$(HANDOFF_RESULTS_d2d_link) \
                        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(LINK_VIEWS)/d2d_link_typical.lib \
                                           $$(filter-out $$(LINK_SLOW_LIB),$$(ADDITIONAL_LIBS))'
HANDOFF_NEEDS_d2d_link =
HANDOFF_NEEDS_d2d_top  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/d2d_link/d2d_link_$(corner).lib) \
                         $(HANDOFF_DIR)/d2d_link/d2d_link.lef

# Sign-off's extracted parasitics are used where its run exists. Without
# them the database is extracted here, with the flow's rules, and the one
# extraction serves every corner.
signoff_corner = $(patsubst slow,SS,$(patsubst fast,FF,$(patsubst typical,TT,$(1))))
handoff_spef_source = $(if $(wildcard $(HANDOFF_SIGNOFF_$(1))/parasitics/SS.spef), \
                          $(HANDOFF_SIGNOFF_$(1))/parasitics/$(call signoff_corner,$(2)).spef, \
                          $(HANDOFF_DIR)/extracted/$(1).spef)

handoff_views = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)

# One line of a level's sources: view, corner or mode, file, source
handoff_row = printf '%s %s %s %s\n' $(strip $(1)) $(strip $(2)) $(strip $(3)) "$(strip $(4))";

# $(1) is the level. Each Liberty view is written in a session of its own,
# because with several corners loaded the fast view takes the slow clock to
# output. Every session writes the LEF again. A failed session removes its
# view, which may be half written, so that make runs it again.
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_RESULTS_$(1))/6_final.gds
	install -D -m 644 $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib): $(HANDOFF_DIR)/$(1)/$(1)_%.lib: \
        $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RESULTS_$(1))/6_final.spef $(HANDOFF_BLOCK_SDC_$(1)) \
        $(HANDOFF_NEEDS_$(1))
	mkdir -p $$(@D)
	$$(HANDOFF_FLOW_$(1)) VIEW_SOURCE=6_final VIEWS_DIR=$(CURDIR)/$$(@D) RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl \
	    CORNERS=$$* RUN_LOG_NAME_STEM=handoff_$$* run \
	    || { rm -f $$@; exit 1; }
	test -s $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/$(1)_slow.lib
	test -s $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_NEEDS_$(1))
	mkdir -p $$(@D)
	$$(HANDOFF_FLOW_$(1)) HANDOFF_ODB=$(CURDIR)/$$< HANDOFF_DIR=$(CURDIR)/$$(@D) HANDOFF_VIEW=netlist \
	    CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/lib/handoff.tcl RUN_LOG_NAME_STEM=handoff_netlist run \
	    || { rm -f $$@; exit 1; }
	test -s $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef: $(call handoff_spef_source,$(1),$(corner))
	install -D -m 644 $$< $$@
)

$(HANDOFF_DIR)/extracted/$(1).spef: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_NEEDS_$(1))
	mkdir -p $$(@D)
	$$(HANDOFF_FLOW_$(1)) HANDOFF_ODB=$(CURDIR)/$$< HANDOFF_DIR=$(CURDIR)/$$(@D) HANDOFF_VIEW=parasitics \
	    CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/lib/handoff.tcl RUN_LOG_NAME_STEM=handoff_parasitics run \
	    || { rm -f $$@; exit 1; }
	test -s $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: \
        $(HANDOFF_RESULTS_$(1))/6_final.odb constraints/$(1)_%.sdc constraints/$(1).sdc \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) $(HANDOFF_NEEDS_$(1))
	$$(HANDOFF_FLOW_$(1)) HANDOFF_ODB=$(CURDIR)/$$< HANDOFF_DIR=$(CURDIR)/$$(@D) HANDOFF_VIEW=$$* \
	    HANDOFF_CONSTRAINTS=$(CURDIR)/constraints CORNERS='$(HANDOFF_CORNERS)' \
	    RUN_SCRIPT=$(CURDIR)/flow/lib/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$* run \
	    || { rm -f $$@; exit 1; }
	test -s $$@

$(HANDOFF_DIR)/$(1)/sources.txt: $(call handoff_views,$(1))
	{ \
	    $(call handoff_row,gds,-,$(1).gds,$(HANDOFF_RESULTS_$(1))/6_final.gds) \
	    $(call handoff_row,lef,-,$(1).lef,flow/lib/views.tcl on $(HANDOFF_RESULTS_$(1))/6_final.odb) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,liberty,$(corner),$(1)_$(corner).lib, \
	        flow/lib/views.tcl on $(HANDOFF_RESULTS_$(1))/6_final.odb and 6_final.spef \
	        with $(firstword $(HANDOFF_BLOCK_SDC_$(1))))) \
	    $(call handoff_row,verilog,-,$(1).v,flow/lib/handoff.tcl on $(HANDOFF_RESULTS_$(1))/6_final.odb) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,spef,$(call signoff_corner,$(corner)), \
	        $(1)_$(corner).spef,$(call handoff_spef_source,$(1),$(corner)))) \
	    $(foreach mode,$(HANDOFF_MODES),$(call handoff_row,sdc,$(mode),$(1)_$(mode).sdc, \
	        flow/lib/handoff.tcl from constraints/$(1)_$(mode).sdc)) \
	} > $$@
endef

$(foreach level,d2d_link d2d_top,$(eval $(call handoff_rules,$(level))))

.PHONY: handoff handoff-eco handoff-views test-handoff

# The views of one level share a LEF and a log folder, so the sessions run
# one at a time.
handoff:
	$(MAKE) -j1 --no-print-directory handoff-views

handoff-eco:
	$(MAKE) -j1 --no-print-directory handoff-views HANDOFF_LEVEL=eco

handoff-views: $(HANDOFF_DIR)/d2d_link/sources.txt $(HANDOFF_DIR)/d2d_top/sources.txt
	{ \
	    echo "# Hand-off views of Borba-D2D, level $(HANDOFF_LEVEL), from commit $$(git describe --always --dirty)"; \
	    echo "#"; \
	    echo "# Each SDC is written by write_sdc from the level's mode constraints,"; \
	    echo "# read on the finished database with the three corners' parasitics of"; \
	    echo "# this folder. Its port budgets count from the register nearest the mean"; \
	    echo "# clock arrival at all three corners, which it names as -reference_pin."; \
	    echo "# Times are in ps and capacitances in fF, the units of the ASAP7 libraries."; \
	    echo "# Sign-off's SPEF files use '|' as the hierarchy divider."; \
	    echo "#"; \
	    printf '%-8s %-8s %-32s %-12s  %s\n' "# view" corner file sha256 source; \
	    for level in d2d_link d2d_top; do \
	        while read -r view corner file source; do \
	            sum=$$(sha256sum $(HANDOFF_DIR)/$$level/$$file | cut -c1-12); \
	            printf '%-8s %-8s %-32s %-12s  %s\n' $$view $$corner $$level/$$file $$sum "$$source"; \
	        done < $(HANDOFF_DIR)/$$level/sources.txt; \
	    done; \
	} > $(HANDOFF_DIR)/MANIFEST
	cat $(HANDOFF_DIR)/MANIFEST

# The target must stop on a level whose finished database is missing, and
# must not fall back to estimated wires when the flow's SPEF is missing.
HANDOFF_CASES = build/handoff/cases

test-handoff:
	mkdir -p $(HANDOFF_CASES)/link/results/asap7/d2d_link/base
	! $(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_CASES)/views \
	    HANDOFF_LINK_WORK=$(HANDOFF_CASES)/none > $(HANDOFF_CASES)/none.log 2>&1
	grep "No rule to make target '$(HANDOFF_CASES)/none/results/asap7/d2d_link/base/6_final.gds'" \
	    $(HANDOFF_CASES)/none.log
	ln -sf $(CURDIR)/$(HANDOFF_RESULTS_d2d_link)/6_final.gds $(CURDIR)/$(HANDOFF_RESULTS_d2d_link)/6_final.odb \
	    $(HANDOFF_CASES)/link/results/asap7/d2d_link/base
	! $(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_CASES)/views \
	    HANDOFF_LINK_WORK=$(HANDOFF_CASES)/link > $(HANDOFF_CASES)/no_spef.log 2>&1
	grep "No rule to make target '$(HANDOFF_CASES)/link/results/asap7/d2d_link/base/6_final.spef'" \
	    $(HANDOFF_CASES)/no_spef.log

# Pin lists in doc/, written from the routed databases and committed
PIN_STAGE ?= 6_final

.PHONY: pin-list

pin-list: $(LINK_RESULTS)/$(PIN_STAGE).odb $(TOP_RESULTS)/$(PIN_STAGE).odb
	PIN_ODB=$(LINK_RESULTS)/$(PIN_STAGE).odb PIN_CSV=doc/pins_d2d_link.csv \
	    $(OPENROAD) -exit -no_init -no_splash scripts/pin_list.tcl
	PIN_ODB=$(TOP_RESULTS)/$(PIN_STAGE).odb PIN_CSV=doc/pins_d2d_top.csv \
	    $(OPENROAD) -exit -no_init -no_splash scripts/pin_list.tcl

include eco/eco.mk
