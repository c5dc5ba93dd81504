.PHONY: signoff signoff-run signoff-run-design signoff-run-eco

# The level from a clean checkout to GDS, the timing ECO and the hand-off
# views, both sign-offs with their figures recorded in runs/signoff.csv, and
# the project's own checks on the ECO's result. Every check runs even after
# one has failed, and the target fails if any did.
# The own checks run beside the command, since they take a thread or two.
signoff: handoff
	status=0; \
	$(MAKE) -k signoff-checks signoff-checks-faults > $(BUILD)/signoff-checks.log 2>&1 & checks=$$!; \
	$(MAKE) -k signoff-run || status=1; \
	wait $$checks || status=1; \
	grep -E '^(PASS|FAIL)|Error' $(BUILD)/signoff-checks.log; \
	exit $$status

# The design's sign-off and the ECO's, with its frozen table, side by side.
signoff-run:
	$(MAKE) -k -j 2 signoff-run-design signoff-run-eco

signoff-run-design:
	$(SIGNOFF) -j 7 --record --out $(BUILD)/signoff/iecc > $(BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -n 60 $(BUILD)/signoff.log; exit $$status

signoff-run-eco:
	$(ECO_SIGNOFF) -j 6 --record --out $(BUILD)/signoff/iecc_eco > $(BUILD)/signoff_eco.log 2>&1; \
	  status=$$?; tail -n 60 $(BUILD)/signoff_eco.log; exit $$status
