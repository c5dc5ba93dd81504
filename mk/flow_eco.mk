ECO_RESULTS := $(FLOW_WORK)/results/asap7/iecc/eco
ECO_INPUTS := $(ECO_RESULTS)/inputs.sha256

.PHONY: eco eco-force

eco: final
	$(MAKE) $(ECO_RESULTS)/6_final.gds

# The digest of the ECO's inputs is rewritten only when their content
# changes, so that a fresh checkout with a current build does not redo it.
$(ECO_INPUTS): eco-force
	mkdir -p $(ECO_RESULTS)
	cd $(CURDIR) && sha256sum $(FLOW_RESULTS:$(CURDIR)/%=%)/6_final.odb $(FLOW_RESULTS:$(CURDIR)/%=%)/6_final.sdc \
	  flow/eco.tcl flow/port_registers.tcl flow/config.mk > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO runs in the variant 'eco' on a copy of the routed database and
# writes 6_1_fill.odb, from which the flow's last stage makes the final
# database, netlist, parasitics and GDS of the variant.
$(ECO_RESULTS)/6_final.gds: $(ECO_INPUTS)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(foreach corner,slow fast,$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/scripts/flow_clock_report.tcl \
	  FLOW_CLOCK_ODB=6_final.odb FLOW_CLOCK_SDC=6_final.sdc FLOW_CLOCK_CORNER=$(corner) RUN_LOG_NAME_STEM=6_final_clock_$(corner) &&) true
