# Full sign-off, outside CI: every level rebuilt to GDS, the sign-off command
# on each, then the project's own checks. Each level's run goes to its own
# folder; a failure stops nothing else, and the summary says what failed.

SIGNOFF_DIR := $(BUILD)/signoff_runs

.PHONY: signoff

signoff: flow route-bfe
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	$(SIGNOFF) run signoff/plane.toml -j 6 --out $(SIGNOFF_DIR)/plane | tee $(SIGNOFF_DIR)/plane.log || status=1; \
	$(SIGNOFF) run signoff/bfe.toml -j 6 --out $(SIGNOFF_DIR)/bfe | tee $(SIGNOFF_DIR)/bfe.log || status=1; \
	$(MAKE) --no-print-directory ci-own || status=1; \
	$(MAKE) --no-print-directory sims sims-selftest || status=1; \
	grep -h '^SIGNOFF' $(SIGNOFF_DIR)/plane.log $(SIGNOFF_DIR)/bfe.log; \
	exit $$status
