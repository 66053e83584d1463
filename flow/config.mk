PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = srt_slice
export DESIGN_NICKNAME = srt_slice
export NUM_CORES = 8

# synthesis
NUM_BANKS ?= 20
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export VERILOG_TOP_PARAMS = NUM_BANKS $(NUM_BANKS)
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 833
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# the flow's own SDC leaves the scan enable free; signoff reads constraints/ by mode
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(FLOW_SCRIPTS)/srt_slice.sdc
export FLOW_SDC = $(FLOW_SCRIPTS)/srt_slice.sdc

# banks
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export FLOORPLAN_UTILIZATION = 0.48
export CORE_WIDTH = 381.348
export CENTER_CHANNEL = 20
export COLUMN_CHANNEL = 12
export MACRO_GAP = 2
export DIE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_HALO = 1
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# every flop becomes its scan twin once the outline is set
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock wires are estimated at M5's resistance from the tree step on (flow/cts.tcl), so global
# routing keeps clock nets on M4 to M7.
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.55
export SIDE_REGIONS = 0
export VERDICT_REGION ?= 1
export VERDICT_GAP = 24
export INTAKE_REGION ?= 1
# descriptor port registers, their gate and port_valid moved to a column at the west edge after
# global placement (flow/release.tcl)
export INTAKE_PORT_COLUMN ?= 1

# Routability-driven placement diverged (GPL-0305) on this floorplan, so congestion is judged
# at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0

# payload rows first, then the chains stitched by location around them
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/release.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# clock tree and timing repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export HOLD_SLACK_MARGIN = 10
# Detailed routing lengthened nets beyond their global-route estimate: slew at the merge's clock
# gate enables went from under the limit to 0.43 ns and setup lost 85 ps (run full-pass-p7).
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# The tree script's payload gates and payload bits steps (runs tree-r3 and tree-r2). Release 1.0
# (run signoff-r1) was built without them and missed setup at SS on the stage-1 gate enables
# from payload_in_valid (-21.1 ps) and the payload row skew at FF (10.0 ps). With both, run
# route-r2d met setup at every corner and held the row skew to 5.0 ps at FF.
export TREE_PAYLOAD_GATES ?= 1
export TREE_PAYLOAD_BITS ?= 1

# routing
# Global routing of variant p3 needed 30 rounds, an NDR dropped from a payload clock net and 30
# more to clear its overflow (47 minutes). The flow's own repair at global route also repairs
# hold, which then mended under 40 endpoints a minute, so it is skipped; flow/post_grt.tcl
# repairs instead, at global-route parasitics: clock loads that the router made slow get a
# buffer of their own, then slew and capacitance, setup, the design rules again and hold
# (run full-pass-p7: setup -377 to -8.9 ps, hold -122 to +8.4 ps). Overflow must be cleared:
# with ten rounds and -allow_congestion the flow's incremental route after power recovery
# stopped on the 265 overflows left (GRT-0116), so the stock rounds stay.
export SKIP_INCREMENTAL_REPAIR ?= 1
# Resistance-aware layer assignment for the 10% most critical nets (and the clock nets): the
# global router laid long nets on M2 and M3, whose resistance per um is two to four times that
# of M4 to M7. In variant r3b a 158 um net of the bank-16 address path ended on 265 guide boxes
# with a 596 ps slew, -136.6 ps of setup at SS; on the same tree, variant r3c gave setup
# +5.96 ps at SS and hold +10.0 ps at FF at global route with signoff's constraints, 2% less
# wire and 4% more vias (run grt-r3b).
export ENABLE_RESISTANCE_AWARE ?= 1
export GLOBAL_ROUTE_ARGS ?= -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
export POST_GRT_HOLD ?= 1
# hold buffers beside SRAM inputs under 20 ps of hold at global route (flow/post_grt.tcl): run
# signoff-r1 missed hold at FF on 121 SRAM write data pins, run route-r2d on none
export POST_GRT_SRAM_HOLD ?= 1
# delay cells beside register inputs of the data ports under 20 ps of hold at global route, ahead
# of the hold repair (flow/post_grt.tcl); run route-r2d missed hold at FF on 18 such inputs
export POST_GRT_INPUT_HOLD ?= 1
# constraints read again at global route, so that the port budgets count from the register
# nearest the mean arrival of the clock as routed there (flow/post_grt.tcl); variant r3f: setup
# +25.1 ps at SS at global route with signoff's constraints, against +5.96 ps in variant r3e
export POST_GRT_REREAD_SDC ?= 1
# setup margin of the repair at global route (flow/post_grt.tcl)
export GRT_SETUP_SLACK_MARGIN ?= 50
# The detailed router is bounded so that a route that does not converge ends within a session.
# In run full-pass-base its passes left 28,984, 5,006, 3,551, 175 and 8 markers, the last in 3
# minutes, so the bound was what left the 8: four more passes are allowed now.
export DETAILED_ROUTE_END_ITERATION ?= 8
# ECO on the routed database before fill (ECO_BEFORE_FILL = 1, flow/eco.tcl): slew, setup and
# hold, then a detailed route of the changed nets. It is off. On run full-pass-eco's database an
# earlier version counted 811,856 markers in its first pass (run eco-incremental), which came
# from extracting in the session of the route; it now extracts in a session of its own (run
# eco-in-session). On run signoff-r1's database (run eco-r1) every pass of the router took as
# long as a pass of the full route, 28 minutes, and left about 3,000 markers.
export ECO_BEFORE_FILL ?= 0
# VT-swap ECO on the routed database (ECO_SWAP = 1, flow/eco_swap.tcl): cells of the paths that
# routing left under a goal move to the next threshold flavour of the same footprint, so no wire
# changes.
export ECO_SWAP ?= 1
export ECO_HOLD_GOAL ?= 2
export ECO_SETUP_GOAL ?= 2
export ECO_SLEW_GOAL ?= 310
export ECO_SETUP_ROOM ?= 30
export ECO_HOLD_ROOM ?= 12
export ECO_SWAP_ROUNDS ?= 4
export PRE_FILLCELL_TCL = $(if $(filter 1,$(ECO_BEFORE_FILL)),$(FLOW_SCRIPTS)/eco.tcl,$(if $(filter 1,$(ECO_SWAP)),$(FLOW_SCRIPTS)/eco_swap.tcl))

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
