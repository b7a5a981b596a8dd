# ============================================================================
# Makefile : Borba-D2D flow targets
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD  ?= openroad

# The platform sets its own list, so this one goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

LINK_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/d2d_link/config.mk
LINK_RESULTS = build/d2d_link/results/asap7/d2d_link/base

# ----------------------------------------------------------------------------
# d2d_link
# ----------------------------------------------------------------------------

.PHONY: synth-d2d_link floorplan-d2d_link place-d2d_link cts-d2d_link
.PHONY: check-floorplan-d2d_link test-check-floorplan-d2d_link abstract-d2d_link clean-d2d_link

synth-d2d_link:
	$(LINK_FLOW) synth

floorplan-d2d_link:
	$(LINK_FLOW) floorplan

place-d2d_link:
	$(LINK_FLOW) place

cts-d2d_link:
	$(LINK_FLOW) cts

LINK_PLACED = $(LINK_RESULTS)/3_place.odb
LINK_BAD    = build/d2d_link/checks/floorplan_bad.odb

check-floorplan-d2d_link: place-d2d_link
	CHECK_LEVEL=d2d_link CHECK_ODB=$(LINK_PLACED) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# The check must fail on a placed database with a turned macro, a moved
# clock pin and two PHY pins swapped.
test-check-floorplan-d2d_link: place-d2d_link
	mkdir -p $(dir $(LINK_BAD))
	CASE_ODB=$(LINK_PLACED) CASE_OUT=$(LINK_BAD) \
	    $(OPENROAD) -exit -no_init -no_splash tests/cases/floorplan_bad.tcl
	! CHECK_LEVEL=d2d_link CHECK_ODB=$(LINK_BAD) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(LINK_BAD:.odb=.log)
	grep -q "placed R90" $(LINK_BAD:.odb=.log)
	grep -q "out of lane order" $(LINK_BAD:.odb=.log)
	grep -q "clk at x" $(LINK_BAD:.odb=.log)
	grep "CHECK FLOORPLAN FAIL" $(LINK_BAD:.odb=.log)

# Views of the partition for the top, written one corner a session, because
# with both corners loaded the fast view takes the slow clock to output.
LINK_ABSTRACT_SOURCE ?= 6_final

abstract-d2d_link:
	$(LINK_FLOW) ABSTRACT_SOURCE=$(LINK_ABSTRACT_SOURCE) CORNERS=slow do-generate_abstract
	$(LINK_FLOW) ABSTRACT_SOURCE=$(LINK_ABSTRACT_SOURCE) CORNERS=fast do-generate_abstract

clean-d2d_link:
	rm -rf build/d2d_link

# ----------------------------------------------------------------------------
# d2d_top
# ----------------------------------------------------------------------------

TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/d2d_top/config.mk
TOP_RESULTS = build/d2d_top/results/asap7/d2d_top/base

.PHONY: synth-d2d_top floorplan-d2d_top place-d2d_top check-floorplan-d2d_top clean-d2d_top

# Until the partition's abstract exists, the top stops at its netlist.
synth-d2d_top:
	$(TOP_FLOW) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v

floorplan-d2d_top:
	$(TOP_FLOW) floorplan

place-d2d_top:
	$(TOP_FLOW) place

check-floorplan-d2d_top: place-d2d_top
	CHECK_LEVEL=d2d_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
	    $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

clean-d2d_top:
	rm -rf build/d2d_top

