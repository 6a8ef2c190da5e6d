# Full sign-off, outside CI: every level rebuilt to GDS, the sign-off command
# on each, then the project's own checks. Each level's run goes to its own
# folder under build/signoff, where the top finds the tile's run; a failure
# stops nothing else, and the summary says what failed.

SIGNOFF_DIR := $(BUILD)/signoff

# Flat timing reads the parasitics that the sign-off runs extracted, which
# they keep where a layout's connection faults stop the flow's own
# extraction
SIGNOFF_SPEF = $(foreach level,plane bfe,FLAT_SPEF_$(level)_slow=$(SIGNOFF_DIR)/$(level)/parasitics/SS.spef \
  FLAT_SPEF_$(level)_fast=$(SIGNOFF_DIR)/$(level)/parasitics/FF.spef)

.PHONY: signoff

signoff: flow
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	$(SIGNOFF) run signoff/plane.toml -j 4 --out $(SIGNOFF_DIR)/plane | tee $(SIGNOFF_DIR)/plane.log || status=1; \
	$(SIGNOFF) run signoff/bfe.toml -j 3 --out $(SIGNOFF_DIR)/bfe | tee $(SIGNOFF_DIR)/bfe.log || status=1; \
	for check in ci-own equiv flat-timing shift-skew ir sims sims-selftest; do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_SPEF) || { echo "own check $$check failed"; status=1; }; \
	done; \
	grep -h '^SIGNOFF' $(SIGNOFF_DIR)/plane.log $(SIGNOFF_DIR)/bfe.log; \
	exit $$status
