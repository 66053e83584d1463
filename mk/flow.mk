FLOW_WORK := $(CURDIR)/build/flow
# a bank count given on the command line is a trial and gets its own variant
FLOW_VARIANT ?= $(if $(filter command line,$(origin NUM_BANKS)),nb$(NUM_BANKS),base)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/srt_slice/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_BANKS=$(NUM_BANKS) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

OPENROAD_CHECK = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: synth floorplan place cts route finish flow-ci flow-check check-floorplan check-floorplan-selftest \
  eco-selftest eco-swap-selftest

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# flow through global placement and the checks on its database
flow-ci: place
	$(MAKE) flow-check check-floorplan

# OpenSTA sees no clock through a clock gate whose test enable is held at 1, so the endpoint
# check is left out in shift mode, where signoff times those registers itself.
FLOW_CHECK = CONSTRAINTS_DIR=$(CURDIR)/constraints CHECK_DB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD_CHECK) scripts/flow_check.tcl

# the three sessions run side by side
flow-check:
	mkdir -p $(FLOW_WORK)/check
	CHECK_SDC=flow/srt_slice.sdc $(FLOW_CHECK) > $(FLOW_WORK)/check/flow.log 2>&1 & flow=$$!; \
	CHECK_SDC=constraints/func.sdc CHECK_LAYOUT=0 $(FLOW_CHECK) > $(FLOW_WORK)/check/func.log 2>&1 & func=$$!; \
	CHECK_SDC=constraints/shift.sdc CHECK_ENDPOINTS=0 CHECK_LAYOUT=0 $(FLOW_CHECK) > $(FLOW_WORK)/check/shift.log 2>&1 & shift=$$!; \
	status=0; \
	wait $$flow || { echo "flow-check: flow.sdc session failed"; status=1; }; \
	wait $$func || { echo "flow-check: func.sdc session failed"; status=1; }; \
	wait $$shift || { echo "flow-check: shift.sdc session failed"; status=1; }; \
	grep -h "^pass\|^FAIL" $(FLOW_WORK)/check/flow.log $(FLOW_WORK)/check/func.log $(FLOW_WORK)/check/shift.log; \
	exit $$status

check-floorplan:
	FLOW_CONFIG=$(CURDIR)/flow/config.mk FLOOR_DB=$(FLOW_RESULTS)/3_place.odb \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# A database with one upper-row macro rotated to R0 must fail the floorplan check.
check-floorplan-selftest:
	mkdir -p $(FLOW_WORK)/selftest
	FLOW_RESULTS=$(FLOW_RESULTS) BAD_DB=$(FLOW_WORK)/selftest/rotated_macro.odb \
	  $(OPENROAD_CHECK) scripts/rotate_macro.tcl
	if FLOW_CONFIG=$(CURDIR)/flow/config.mk FLOOR_DB=$(FLOW_WORK)/selftest/rotated_macro.odb \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl > $(FLOW_WORK)/selftest/check.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; \
	fi
	grep -q "FAIL.*orientation" $(FLOW_WORK)/selftest/check.log
	echo "check_floorplan failed the rotated macro as it should"

# The ECO before fill (flow/eco.tcl) must stop on a routed database with a net that has no wires.
ECO_SELFTEST := $(FLOW_WORK)/results/asap7/srt_slice/eco_selftest

eco-selftest:
	mkdir -p $(ECO_SELFTEST) $(FLOW_WORK)/selftest
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_SELFTEST)/
	GOOD_DB=$(FLOW_RESULTS)/5_2_route.odb BAD_DB=$(ECO_SELFTEST)/5_2_route.odb NET=net12555 \
	  $(OPENROAD_CHECK) scripts/unroute_net.tcl
	if $(ORFS) FLOW_VARIANT=eco_selftest ECO_BEFORE_FILL=1 do-5_3_fillcell > $(FLOW_WORK)/selftest/eco.log 2>&1; then \
	  echo "the ECO stage passed a database with an unrouted net"; exit 1; \
	fi
	grep -q "eco: the routed database has 1 nets without wires" $(FLOW_WORK)/selftest/eco.log
	echo "the ECO stage failed the database with an unrouted net as it should"

# The VT-swap ECO (flow/eco_swap.tcl) on the platform's gcd design, routed with all three
# flavours so that it fits in CI. A setup goal above every slack forces swaps, which must pass;
# then each guard must stop the stage once on its bad input (scripts/eco_swap_break.tcl).
ESW_WORK := $(FLOW_WORK)/eco_swap_selftest
ESW_RESULTS := $(ESW_WORK)/gcd/results/asap7/gcd/base
ESW_BREAK := $(CURDIR)/scripts/eco_swap_break.tcl
ESW_STAGE = env OBJECTS_DIR=$(ESW_WORK)/$(1) REPORTS_DIR=$(ESW_WORK)/$(1) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  ECO_HOLD_GOAL=2 ECO_SETUP_GOAL=1000 ECO_SLEW_GOAL=310 ECO_SETUP_ROOM=30 ECO_HOLD_ROOM=12 \
  ECO_SWAP_ROUNDS=2 ECO_SWAP_CONSTRAINTS=$(ESW_WORK)/constraints ECO_SWAP_DB=$(2) $(3) \
  $(OPENROAD_CHECK) scripts/eco_swap_run.tcl > $(ESW_WORK)/$(1).log 2>&1

eco-swap-selftest:
	rm -rf $(ESW_WORK)
	mkdir -p $(ESW_WORK)/constraints $(ESW_WORK)/good $(ESW_WORK)/line $(ESW_WORK)/silent \
	  $(ESW_WORK)/dont_touch $(ESW_WORK)/unroute
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(ESW_WORK)/gcd \
	  NUM_CORES=$(THREADS) ASAP7_USE_VT="LVT RVT SLVT" route > $(ESW_WORK)/gcd.log 2>&1
	cp $(ESW_RESULTS)/5_route.sdc $(ESW_WORK)/constraints/func.sdc
	cp $(ESW_RESULTS)/5_route.sdc $(ESW_WORK)/constraints/shift.sdc

	$(call ESW_STAGE,good,$(ESW_RESULTS)/5_route.odb,)
	grep -q "^  swap " $(ESW_WORK)/good/eco_swap.rpt

	! $(call ESW_STAGE,line,$(ESW_RESULTS)/5_route.odb,ECO_SWAP_BREAK=line ECO_SWAP_SESSION=$(ESW_BREAK))
	grep -q "eco_swap: unparsed line .* of the timing session" $(ESW_WORK)/line.log

	! $(call ESW_STAGE,silent,$(ESW_RESULTS)/5_route.odb,ECO_SWAP_BREAK=silent ECO_SWAP_SESSION=$(ESW_BREAK))
	grep -q "eco_swap: the timing session .* wrote nothing" $(ESW_WORK)/silent.log

	ECO_SWAP_BREAK=dont_touch GOOD_DB=$(ESW_RESULTS)/5_route.odb BAD_DB=$(ESW_WORK)/dont_touch.odb \
	  $(OPENROAD_CHECK) scripts/eco_swap_break.tcl > $(ESW_WORK)/break_dont_touch.log 2>&1
	! $(call ESW_STAGE,dont_touch,$(ESW_WORK)/dont_touch.odb,)
	grep -q "eco_swap: .* could not be swapped" $(ESW_WORK)/dont_touch.log

	! $(call ESW_STAGE,unroute,$(ESW_RESULTS)/5_route.odb,ECO_SWAP_BREAK=unroute ECO_SWAP_AFTER=$(ESW_BREAK))
	grep -q "eco_swap: nets without wires went from" $(ESW_WORK)/unroute.log
	echo "the VT-swap ECO passed its good input and stopped on each bad one as it should"
