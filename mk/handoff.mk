# Reports for the SoC beside the views, from the routed database that
# sign-off read, once sign-off and the own checks have run on it. HANDOFF_RUN
# names the run in every report and picture.
HANDOFF_RUN ?=
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/iecc
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# the port groups' worst paths, one session for each mode and corner
HANDOFF_PORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

.PHONY: handoff-reports handoff-inputs handoff-signoff handoff-ports handoff-ir
.PHONY: $(addprefix handoff-ports-,$(HANDOFF_PORTS))

handoff-reports: handoff-signoff handoff-ports handoff-ir

# A report must come from the database, GDS and constraints whose digests
# sign-off recorded, so the target stops when the flow has run again or the
# constraints have changed since. The views of the modes must also have been
# written after the last change to their constraints.
handoff-inputs:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: HANDOFF_RUN must name the run"; exit 1; }
	@test -f $(HANDOFF_SIGNOFF)/report.json || { echo "handoff: $(HANDOFF_SIGNOFF)/report.json not found"; exit 1; }
	@for file in $(CHECK_ODB) $(CHECK_GDS); do \
	  test -f $$file || { echo "handoff: $$file not found"; exit 1; }; \
	  digest=$$(sha256sum < $$file | cut -d ' ' -f 1); \
	  grep -q "\"$${file#$(CURDIR)/}\": *\"$$digest\"" $(HANDOFF_SIGNOFF)/report.json || \
	    { echo "handoff: $$file is not the file that sign-off read"; exit 1; }; \
	done
	@cmp -s $(HANDOFF)/iecc.gds $(CHECK_GDS) || { echo "handoff: $(HANDOFF)/iecc.gds is missing or differs from $(CHECK_GDS)"; exit 1; }
	@for mode in $(HANDOFF_MODES); do \
	  sdc=constraints/iecc_$$mode.sdc; \
	  digest=$$(sha256sum < $$sdc | cut -d ' ' -f 1); \
	  grep -q "\"$$sdc\": *\"$$digest\"" $(HANDOFF_SIGNOFF)/report.json || \
	    { echo "handoff: sign-off did not read the current $$sdc"; exit 1; }; \
	  test $(HANDOFF)/iecc_$$mode.sdc -nt $$sdc || \
	    { echo "handoff: $(HANDOFF)/iecc_$$mode.sdc is missing or older than $$sdc (make handoff-views)"; exit 1; }; \
	done
	@test $(BUILD)/check_gds_layers.log -nt $(CHECK_GDS) || { echo "handoff: $(BUILD)/check_gds_layers.log is missing or older than $(CHECK_GDS)"; exit 1; }
	@tail -n 1 $(BUILD)/check_gds_layers.log | grep -q "^PASS: .* $(CHECK_GDS)$$" || \
	  { echo "handoff: $(BUILD)/check_gds_layers.log does not end with PASS for $(CHECK_GDS)"; exit 1; }
	mkdir -p $(HANDOFF)/timing $(HANDOFF)/ir $(HANDOFF_LOGS)

# layer check, parasitics of each corner and sign-off's timing reports
handoff-signoff: handoff-inputs
	cp $(BUILD)/check_gds_layers.log $(HANDOFF)/check_gds_layers.log
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF)/iecc_$(corner).spef &&) true
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold, \
	  cp $(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/$(check).rpt $(HANDOFF)/timing/$(mode)_$(corner)_$(check).rpt &&))) true

handoff-ports: $(addprefix handoff-ports-,$(HANDOFF_PORTS))

$(addprefix handoff-ports-,$(HANDOFF_PORTS)): handoff-ports-%: handoff-inputs
	rm -f $(HANDOFF)/timing/ports_$*.rpt
	$(ORFS) run NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/scripts/handoff_ports.tcl \
	  HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_ODB=$(abspath $(CHECK_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SIGNOFF)/parasitics/$(word 2,$(subst _, ,$*)).spef) \
	  HANDOFF_REPORT=$(abspath $(HANDOFF)/timing/ports_$*.rpt) \
	  LOG_DIR=$(abspath $(HANDOFF_LOGS)) RUN_LOG_NAME_STEM=handoff_ports_$* > /dev/null
	tail -n 1 $(HANDOFF)/timing/ports_$*.rpt | grep -qx "End of report"

# worst instances of both rails and the drop map
handoff-ir: handoff-inputs
	$(CHECK_PYTHON) scripts/handoff_ir.py --ir $(HANDOFF_SIGNOFF)/ir --run $(HANDOFF_RUN) \
	  --report $(HANDOFF)/ir/ir_drop.rpt --picture $(HANDOFF)/ir/ir_drop.png
