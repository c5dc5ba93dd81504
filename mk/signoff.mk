.PHONY: signoff signoff-run

# The level from a clean checkout to GDS and the hand-off views, the whole
# sign-off with its figures recorded in runs/signoff.csv, and the project's
# own checks. Every check runs even after one has failed, and the target
# fails if any did.
# The own checks run beside the command, since they take a thread or two.
signoff: handoff
	status=0; \
	$(MAKE) -k signoff-checks signoff-checks-faults > $(BUILD)/signoff-checks.log 2>&1 & checks=$$!; \
	$(MAKE) signoff-run || status=1; \
	wait $$checks || status=1; \
	grep -E '^(PASS|FAIL)|Error' $(BUILD)/signoff-checks.log; \
	exit $$status

signoff-run:
	$(SIGNOFF) -j 10 --record --out $(BUILD)/signoff/iecc > $(BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -n 60 $(BUILD)/signoff.log; exit $$status
