.PHONY: ci ci-function ci-flow

# the checks run at every landing; the function checks and the flow run side by side
ci: ci-function ci-flow

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants -j 4 --out $(BUILD)/signoff/ci_function > $(BUILD)/ci_function.log 2>&1; \
	  status=$$?; cat $(BUILD)/ci_function.log; exit $$status

ci-flow:
	$(MAKE) gpl
	$(SIGNOFF) --early $(CHECK_RESULTS)/3_3_place_gp.odb -j 2 --out $(BUILD)/signoff/ci_early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-faults
