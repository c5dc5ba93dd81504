# the timing ECO's result, which sign-off reads
CHECK_FINAL ?= $(ECO_RESULTS)
CHECK_GDS ?= $(CHECK_FINAL)/6_final.gds
CHECK_ODB ?= $(CHECK_FINAL)/6_final.odb
CHECK_NETLIST ?= $(CHECK_FINAL)/6_final.v
CHECK_CLOCK_REPORTS ?= $(foreach corner,slow fast,$(subst /results/,/reports/,$(CHECK_FINAL))/6_final_clock_$(corner).rpt)
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# run a check, keep its output in build/NAME.log and pass on its exit status
own_check = $(1) 2>&1 | tee $(BUILD)/$(2).log; exit $${PIPESTATUS[0]}

.PHONY: signoff-checks signoff-checks-faults
.PHONY: check-gds-layers check-gds-layers-faults check-vt-mix check-vt-mix-faults
.PHONY: check-xstate check-xstate-faults check-scan check-scan-faults check-port-skew check-port-skew-faults

# the targets of the specification that signoff does not measure
signoff-checks: check-gds-layers check-vt-mix check-xstate check-scan check-port-skew

# the same checks on damaged copies, each of which must fail
signoff-checks-faults: check-gds-layers-faults check-vt-mix-faults check-xstate-faults check-scan-faults \
  check-port-skew-faults

# no shapes on M8, M9, V7 or V8 in any cell of the routed GDS
check-gds-layers: $(FLOW_PLATFORM).stamp
	$(call own_check,$(CHECK_PYTHON) scripts/check_gds_layers.py --gds $(CHECK_GDS),check_gds_layers)

check-gds-layers-faults: $(FLOW_PLATFORM).stamp
	$(CHECK_PYTHON) tests/gds_layer_faults.py --gds $(CHECK_GDS) --work $(BUILD)/gds_layer_faults

# SLVT share of the routed database's standard cells
check-vt-mix:
	$(call own_check,openroad -python -exit scripts/check_vt_mix.py --odb $(CHECK_ODB),check_vt_mix)

check-vt-mix-faults:
	python3 tests/vt_mix_faults.py --odb $(CHECK_ODB) --work $(BUILD)/vt_mix_faults

# four-state simulation of the final netlist: no control output unknown after either reset
check-xstate: $(FLOW_PLATFORM).stamp
	$(call own_check,python3 scripts/check_xstate.py --netlist $(CHECK_NETLIST) --work $(BUILD)/xstate,check_xstate)

check-xstate-faults: $(FLOW_PLATFORM).stamp
	python3 tests/xstate_faults.py --netlist $(CHECK_NETLIST) --work $(BUILD)/xstate_faults

# every scan chain of the final netlist traced from its scan input and shifted through
check-scan: $(FLOW_PLATFORM).stamp
	$(call own_check,python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --work $(BUILD)/scan,check_scan)

check-scan-faults: $(FLOW_PLATFORM).stamp
	python3 tests/scan_faults.py --netlist $(CHECK_NETLIST) --work $(BUILD)/scan_faults

# west edge port registers within 30 ps of their mean clock arrival, in the
# clock reports of the routed design at both corners
check-port-skew:
	$(call own_check,python3 scripts/check_port_skew.py $(CHECK_CLOCK_REPORTS),check_port_skew)

check-port-skew-faults:
	python3 tests/port_skew_faults.py --report $(firstword $(CHECK_CLOCK_REPORTS)) --work $(BUILD)/port_skew_faults
