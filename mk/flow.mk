FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
FLOW_PLATFORM := $(CURDIR)/$(BUILD)/platform/asap7_m7
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/iecc/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/iecc/base
FLOW_STAMPS := $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# extend it. Flops without a scan twin are barred so that every register
# can be swapped for a scan flop.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  VERILOG_FILES="$(abspath $(FLOW_RTL))" \
  NUM_CORES=8 DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

.PHONY: platform synth outline floorplan gpl place place-report cts route final gds handoff

platform: $(FLOW_PLATFORM).stamp

$(FLOW_PLATFORM).stamp: scripts/derive_stack.py
	python3 scripts/derive_stack.py $(FLOW_HOME)/platforms/asap7 $(FLOW_PLATFORM)
	touch $@

.PHONY: flow-stamps

# ORFS's own make decides by time stamps. flow_stamp.py first compares the
# content of each stage's inputs with the last run and removes the results
# of every stage whose inputs changed, so that make redoes exactly those.
flow-stamps: $(FLOW_PLATFORM).stamp
	python3 scripts/flow_stamp.py --work $(FLOW_WORK) --results $(FLOW_RESULTS) \
	  --platform $(FLOW_PLATFORM) --rtl $(FLOW_RTL) -- $(ORFS)

# After a stage: the supplies, the macros, and each mode's constraints
# (names that match nothing, unconstrained endpoints)
flow_check = $(foreach mode,func shift,$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_check.tcl \
  FLOW_CHECK_ODB=$(1) FLOW_CHECK_MODE=$(mode) RUN_LOG_NAME_STEM=$(2)_$(mode) $(3) &&) true

synth: flow-stamps
	$(ORFS) synth

# outline for DIE_AREA and CORE_AREA from the synthesized netlist
outline: synth
	IECC_SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb openroad -no_init -exit -no_splash -threads 1 \
	  scripts/outline_size.tcl

floorplan: flow-stamps
	$(ORFS) floorplan
	$(call flow_check,2_floorplan.odb,2_9_check)

gpl: flow-stamps
	$(ORFS) 3_3_place_gp
	$(call flow_check,3_3_place_gp.odb,3_3_check)

place: gpl
	$(ORFS) place
	$(call flow_check,3_place.odb,3_9_check,FLOW_CHECK_LEGAL=1)

# timing at the slow corner, congestion estimate and pictures of the placed
# design, in the reports folder and as $(BUILD)/flow/iecc_place.png
place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_report.tcl FLOW_REPORT_ODB=3_place.odb \
	  RUN_LOG_NAME_STEM=3_9_report
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb \
	  FLOW_IMAGE_PNG=$(FLOW_WORK)/iecc_place.png openroad -gui -no_splash -threads 8 \
	  scripts/flow_image.tcl > $(FLOW_LOGS)/3_9_image.log 2>&1

# insertion delay, port-register spread and utilization at one corner, in
# the reports folder as <stage>_clock_<corner>.rpt
clock_report = $(foreach corner,slow fast,$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_clock_report.tcl \
  FLOW_CLOCK_ODB=$(1) FLOW_CLOCK_SDC=$(2) FLOW_CLOCK_CORNER=$(corner) RUN_LOG_NAME_STEM=$(basename $(1))_clock_$(corner) &&) true

cts: place
	$(ORFS) cts
	$(call flow_check,4_cts.odb,4_9_check,FLOW_CHECK_LEGAL=1)
	$(call clock_report,4_cts.odb,4_cts.sdc)

route: cts
	$(ORFS) route

# routed timing at both corners, GDS, and pictures of the routed design as
# $(BUILD)/flow/iecc_route*.png
final: route
	$(ORFS) finish
	$(call clock_report,6_final.odb,6_final.sdc)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_report.tcl FLOW_REPORT_ODB=6_final.odb \
	  FLOW_REPORT_ROUTE=0 RUN_LOG_NAME_STEM=6_9_report
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE_ODB=$(FLOW_RESULTS)/6_final.odb \
	  FLOW_IMAGE_PNG=$(FLOW_WORK)/iecc_route.png openroad -gui -no_splash -threads 8 \
	  scripts/flow_image.tcl > $(FLOW_LOGS)/6_9_image.log 2>&1

gds: final

# Views for the SoC: GDS, abstract, Liberty, netlist, parasitics and the
# constraints of both modes, from the timing ECO's result, which is the
# design that sign-off reads. Each Liberty view is written in a session with
# its own corner alone, fast first, because with both loaded the fast view
# takes the slow clock-to-output and hides hold at the top.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(FLOW_WORK)/logs/asap7/iecc/eco

.PHONY: handoff-views

handoff: eco
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(foreach view,fast:timing slow:timing slow:func slow:shift,$(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/scripts/flow_views.tcl \
	  CORNERS=$(word 1,$(subst :, ,$(view))) IECC_VIEW=$(word 2,$(subst :, ,$(view))) IECC_HANDOFF=$(abspath $(HANDOFF)) \
	  LOG_DIR=$(abspath $(HANDOFF_LOGS)) RUN_LOG_NAME_STEM=6_views_$(subst :,_,$(view)) &&) true
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/iecc.gds
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/iecc.v
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/iecc.spef
