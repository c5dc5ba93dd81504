ECO_RESULTS := $(FLOW_WORK)/results/asap7/iecc/eco
ECO_LOGS := $(FLOW_WORK)/logs/asap7/iecc/eco
ECO_PINS := $(ECO_RESULTS)/pins_without_access.txt
ECO_VIOLATIONS := $(ECO_RESULTS)/violations_left.rpt
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/iecc/eco
ECO_INPUTS := $(ECO_RESULTS)/inputs.sha256
ECO_MOVES := $(ECO_RESULTS)/port_moves.tsv
FLOW_ROUTE_DRC := $(FLOW_WORK)/reports/asap7/iecc/base/5_route_drc.rpt

# Detailed routing of the ECO runs alone, on 11 threads like the flow's.
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco IECC_ROUTE_THREADS=$(ECO_ROUTE_THREADS)
ECO_ROUTE_THREADS ?= 11

.PHONY: eco eco-force

eco: final
	$(MAKE) $(ECO_RESULTS)/6_final.gds

# The digest of the ECO's inputs is rewritten only when their content
# changes, so that a fresh checkout with a current build does not redo it.
$(ECO_INPUTS): eco-force
	mkdir -p $(ECO_RESULTS)
	cd $(CURDIR) && sha256sum $(foreach file,6_final.odb 6_final.sdc 6_final.spef,$(FLOW_RESULTS:$(CURDIR)/%=%)/$(file)) \
	  $(FLOW_ROUTE_DRC:$(CURDIR)/%=%) \
	  flow/eco*.tcl flow/port_registers.tcl flow/clock_network.tcl flow/config.mk mk/flow_eco.mk > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Setup that the routed ECO still misses is repaired by threshold-voltage
# swaps on its own extraction, which keep every wire (flow/eco_swap.tcl).
# Sign-off's extraction gave the same worst slack as the flow's in run
# route-14 (-20.23 ps), so 5 ps of margin is kept.
ECO_SWAP_MARGIN ?= 5
ECO_SWAP_LIMIT ?= 200

# The ECO runs in the variant 'eco' on a copy of the routed database and
# the parasitics of its final report. The port registers' moves are planned
# first in a session of their own. The repair writes 6_0_eco.odb, in which
# only the nets that it changed have lost their wires, and detailed routing,
# in a session of its own, routes those nets and writes 6_1_fill.odb. The
# violations that the flow's routing left are its first list of nets to
# route again and supply shapes to keep clear. The flow's last stage then
# makes the final database, netlist, parasitics and GDS of the variant,
# after the swaps on the routed result.
$(ECO_RESULTS)/6_final.gds: $(ECO_INPUTS)
	cp $(foreach file,6_final.odb 6_final.sdc 6_final.spef,$(FLOW_RESULTS)/$(file)) $(ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_moves.tcl RUN_LOG_NAME_STEM=6_0_eco_moves IECC_MOVES=$(ECO_MOVES)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco IECC_MOVES=$(ECO_MOVES)
	rm -f $(ECO_PINS) $(ECO_VIOLATIONS)
	cp $(FLOW_ROUTE_DRC) $(ECO_VIOLATIONS)
	for attempt in 1 2 3 4; do \
	  if $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	    IECC_ECO_PINS=$(ECO_PINS) IECC_ECO_VIOLATIONS=$(ECO_VIOLATIONS); then \
	    break; \
	  fi; \
	  cp $(ECO_LOGS)/6_0_eco_route.log $(ECO_LOGS)/6_0_eco_route_$$attempt.log; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/6_0_eco_route.log > $(ECO_PINS).new; \
	  rm -f $(ECO_VIOLATIONS).new; \
	  if grep -q 'FLW-0946' $(ECO_LOGS)/6_0_eco_route.log; then cp $(ECO_REPORTS)/6_0_eco_drc.rpt $(ECO_VIOLATIONS).new; fi; \
	  if [ $$attempt = 4 ] || { [ ! -s $(ECO_PINS).new ] && [ ! -s $(ECO_VIOLATIONS).new ]; }; then exit 1; fi; \
	  cat $(ECO_PINS).new >> $(ECO_PINS); \
	  if [ -s $(ECO_VIOLATIONS).new ]; then cat $(ECO_VIOLATIONS).new >> $(ECO_VIOLATIONS); fi; \
	done
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_route.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract \
	  IECC_EXTRACT_SPEF=$(ECO_RESULTS)/6_1_route.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap \
	  IECC_SWAP_SPEF=$(ECO_RESULTS)/6_1_route.spef IECC_SWAP_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  IECC_SWAP_MARGIN=$(ECO_SWAP_MARGIN) IECC_SWAP_LIMIT=$(ECO_SWAP_LIMIT)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	$(foreach corner,slow fast,$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_clock_report.tcl \
	  FLOW_CLOCK_ODB=6_final.odb FLOW_CLOCK_SDC=6_final.sdc FLOW_CLOCK_CORNER=$(corner) RUN_LOG_NAME_STEM=6_final_clock_$(corner) &&) true

# The ECO's own sign-off: the limits and settings of the design, with the
# flow's routed database as the frozen start.
ECO_SIGNOFF := signoff run signoff/iecc_eco.toml

.PHONY: eco-signoff
eco-signoff: signoff-run-eco
