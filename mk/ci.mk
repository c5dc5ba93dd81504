.PHONY: ci ci-function ci-flow ci-early

# the checks run at every landing; the function checks and the flow run side by side
ci: ci-function ci-flow

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci_function > $(BUILD)/ci_function.log 2>&1; \
	  status=$$?; cat $(BUILD)/ci_function.log; exit $$status

# the early sign-off and the floorplan checks read the placed database side by side
ci-flow:
	$(MAKE) gpl
	$(MAKE) -j3 CHECK_AFTER= ci-early check-floorplan check-floorplan-faults

ci-early:
	$(SIGNOFF) --early $(CHECK_RESULTS)/3_3_place_gp.odb -j 6 --out $(BUILD)/signoff/ci_early > $(BUILD)/ci_early.log 2>&1; \
	  status=$$?; cat $(BUILD)/ci_early.log; exit $$status
