.PHONY: ci

# the checks run at every landing
ci:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_function
	$(MAKE) gpl
	$(SIGNOFF) --early $(CHECK_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/ci_early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-faults
