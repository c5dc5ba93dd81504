IECC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
IECC_FLOW := $(IECC_ROOT)/flow

export DESIGN_NAME = iecc
export DESIGN_NICKNAME = iecc
export PLATFORM = asap7
export PLATFORM_DIR = $(IECC_ROOT)/build/platform/asap7_m7
export FLOW_VARIANT = base

# cells and corners
# LVT comes first, so flops, clock buffers and tie cells are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

IECC_MACROS = fakeram7_64x28 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(IECC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(IECC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
IECC_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(IECC_ROOT)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(IECC_ROOT)/,$(IECC_RTL))
export SDC_FILE = $(IECC_ROOT)/constraints/iecc_flow.sdc
export IECC_FUNC_SDC = $(IECC_ROOT)/constraints/iecc_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# The stock adder map (FAx1, HAxp5) makes slow carry chains on this kit, so
# adders are mapped by ABC with the rest of the logic.
export ADDER_MAP_FILE :=

# State registers keep the RTL's encoding. Yosys recoded the check cache's
# apply_mode (six codes in three bits) and the copy engine's
# copy_check_entry to one-hot, and sign-off's proof against the RTL, which
# pairs the netlist's registers with the RTL's, then failed on 1,056
# registers behind them (run route-9). Without the recoding the same proof
# passes on the synthesized netlist.
export SYNTH_ARGS = -noabc -nofsm

# Every register of the RTL is kept, so that the rtl check of sign-off can
# pair the netlist with the RTL register by register. Yosys otherwise merges
# equal flops, such as the byte enables of a lane and the two core reset
# synchronizers.
export SYNTH_CANONICALIZE_TCL = $(IECC_FLOW)/synth_registers.tcl

# floorplan
# 52% utilization of the synthesis of run place-8 (CHECK_LINES 32), with
# flops at their scan size and the macros counted, on a 2:1 outline
# (scripts/outline_size.tcl)
export DIE_AREA = 0 0 134.730 267.300
export CORE_AREA = 1.08 1.08 133.650 266.220
export IECC_FLOW_DIR = $(IECC_FLOW)
export POST_FLOORPLAN_TCL = $(IECC_FLOW)/post_floorplan.tcl
export IECC_PIN_ORDER = $(IECC_FLOW)/pin_order.txt
export MACRO_PLACEMENT_TCL = $(IECC_FLOW)/macros.tcl

# Rows stop 5 um beside and 2 um above and below each macro, which keeps
# cells out of the channel in front of the west-facing pins. Placement
# blockages there instead would trap the row-end taps (DPL-0004).
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(IECC_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing repair before placement sees no wires, and at this size took over
# ten minutes for little gain: the floorplan only strips synthesis buffers,
# and repair starts with timing-driven placement.
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1

# The routability mode took six rounds (about five minutes) to move the
# estimated overflow from 0.49% to 0.29% of the tiles, so it is left out.
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(IECC_FLOW)/place_scan_chains.tcl

# clock tree
# The SDC is read again once the tree is built, so that the port budgets
# count from it; the flow's own repair after the tree is skipped for that.
export PRE_CTS_TCL = $(IECC_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(IECC_FLOW)/cts_finish.tcl
export IECC_CTS_SDC = $(IECC_ROOT)/constraints/iecc_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L

# Setup repair covers every failing endpoint, with 100 moves on the worst
# and no last gasp. Once the gates were copied, the misses after the tree
# were about 120 enables whose paths carry weak cells (NAND2x1 at 210 ps of
# slew), and the worst 1% alone left them at -62.8 ps (run route-2). On the
# RTL of run route-1, which missed the period by about 350 ps everywhere,
# such repair made only about 45 moves a minute.
export TNS_END_PERCENT = 100
export IECC_SETUP_MOVES = 100
export SKIP_LAST_GASP = 1

# Hold is repaired to 10 ps beyond the SDC's uncertainty. At the 20 ps of
# HOLD_SLACK_MARGIN about 26,000 endpoints missed by 5 ps on average, and
# the repair stopped at its buffer limit (RSZ-0060) after 22,139 buffers.
export IECC_HOLD_MARGIN = 10

# routing
# The stock repair after global routing has no bound on its moves, so a hook
# repairs slew and capacitance, then setup and hold with the bounds of the
# repair after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(IECC_FLOW)/route_clock_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(IECC_FLOW)/route_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(IECC_FLOW)/route_threads.tcl
export DETAILED_ROUTE_END_ITERATION = 30

# finishing
export POST_FINAL_REPORT_TCL = $(IECC_FLOW)/final_timing.tcl
