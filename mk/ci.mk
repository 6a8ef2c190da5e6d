# Landing checks: the function groups of sign-off, the flow at full size
# through routing at both levels, the early sign-off of each placed level,
# the project's own floorplan, flow and target checks, and the equivalence
# of each routed netlist with its RTL. Misses listed in signoff/pending
# don't fail. The function checks and the layout run side by side.

PYTHON ?= /usr/bin/python3
CI_DIR := $(BUILD)/ci
SIGNOFF := signoff
KIT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

.PHONY: ci ci-function ci-layout ci-early ci-own ci-selftest

ci: ci-selftest
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

ci-layout: flow
	$(MAKE) --no-print-directory ci-early ci-own equiv equiv-selftest

# The project's own checks must fail on known bad inputs
ci-selftest:
	@mkdir -p $(CI_DIR)
	! $(PYTHON) scripts/check_floorplan.py --plane tests/cases/floorplan_bad_plane.def \
	  --plane-chains tests/cases/scan_chains_bad.txt --plane-flow /dev/null --lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) > $(CI_DIR)/selftest_floorplan.log
	grep -q '^FAIL floorplan_plane_pin_sides' $(CI_DIR)/selftest_floorplan.log
	grep -q '^FAIL floorplan_plane_utilization' $(CI_DIR)/selftest_floorplan.log
	grep -q '^FAIL floorplan_plane_chain_lengths' $(CI_DIR)/selftest_floorplan.log
	! $(PYTHON) scripts/check_flow.py --level plane tests/cases/flow_bad.log > $(CI_DIR)/selftest_flow.log
	grep -q '^FAIL flow_plane_setup' $(CI_DIR)/selftest_flow.log
	grep -q '^FAIL slvt_plane' $(CI_DIR)/selftest_flow.log
	! $(PYTHON) scripts/check_flow.py --level plane tests/cases/flow_bad.log \
	  --routed plane tests/cases/flow_bad.log tests/cases/route_drc_bad.rpt tests/cases/route_checks_bad.rpt \
	  > $(CI_DIR)/selftest_route.log
	grep -q '^FAIL flow_plane_route_hold' $(CI_DIR)/selftest_route.log
	grep -q '^FAIL flow_plane_route_drc' $(CI_DIR)/selftest_route.log
	grep -q '^FAIL flow_plane_route_unconstrained' $(CI_DIR)/selftest_route.log
	grep -q '^FAIL flow_plane_route_unrouted' $(CI_DIR)/selftest_route.log
	$(MAKE) --no-print-directory timing-selftest targets-selftest ir-selftest

ci-function:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/plane.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CI_DIR)/plane_function
	$(SIGNOFF) run signoff/bfe.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/bfe_function

ci-early:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/plane.toml --early $(PLANE)/4_place.def -j 2 --out $(CI_DIR)/plane_early
	$(SIGNOFF) run signoff/bfe.toml --early $(BFE)/4_place.def -j 4 --out $(CI_DIR)/bfe_early

ci-own:
	$(PYTHON) scripts/check_floorplan.py --pending signoff/pending \
	  --plane $(PLANE)/4_place.def --plane-flow $(wildcard $(FLOW_DIR)/plane/*.tcl) \
	  --plane-chains $(PLANE)/scan_chains.txt \
	  --bfe $(BFE)/4_place.def --bfe-flow $(wildcard $(FLOW_DIR)/bfe/*.tcl) \
	  --bfe-chains $(BFE)/scan_chains.txt \
	  $(foreach lef,$(KIT_LEFS) $(PLANE)/plane.lef,--lef $(lef))
	$(PYTHON) scripts/check_flow.py --pending signoff/pending \
	  --level plane $(PLANE)/4_place.log --level bfe $(BFE)/4_place.log \
	  --routed plane $(PLANE)/6_route.log $(PLANE)/6_route_drc.rpt $(PLANE)/6_route_checks.rpt \
	  --routed bfe $(BFE)/7_eco.log $(BFE)/7_eco_drc.rpt $(BFE)/6_route_checks.rpt
	$(MAKE) --no-print-directory targets
