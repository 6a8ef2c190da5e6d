# Equivalence of each level's routed netlist with its RTL, included by
# tools/tools.mk. Only eqcheck's exit 0 passes; 2 (no answer) fails too.

EQCHECK_DIR = $(BUILD)/equiv
EQCHECK_THREADS := 2
EQCHECK_WALL := 3600
PYTHON ?= /usr/bin/python3

# Synthesis settings of each level, as in the Makefile's synth-plane and
# synth-bfe
EQCHECK_PLANE_SYNTH = SYNTH_TOP=plane SYNTH_SOURCES="$(filter %.v,$(PLANE_RTL))" SYNTH_INCLUDE=rtl \
  SYNTH_SDC=$(PLANE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(SLOW_LIBS)" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(DONT_USE)"
EQCHECK_BFE_SYNTH = SYNTH_TOP=bfe SYNTH_SOURCES="$(filter %.v,$(BFE_RTL))" SYNTH_INCLUDE=rtl \
  SYNTH_SDC=$(BFE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(SLOW_LIBS)" \
  SYNTH_MACRO_LIBS="$(BFE_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(BFE_MACRO_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)"

# Reference, netlist, hints and job of one level. The reference is the RTL
# written flat by gatesyn, with the macros (SRAMs, and the tiles at the top)
# as Liberty cells, which are compared at their pins. The RTL ties scan_out
# low and the layout drives it from the chains, so the port leaves both
# designs. eqcheck refuses a path through a symbolic link, so the libraries
# are given by their real paths.
# $(1) run folder, $(2) top, $(3) libraries, $(4) RTL sources, $(5) netlist,
# $(6) clocks, $(7) inputs held at 0, $(8) control rule, $(9) synthesis settings
define eqcheck_prepare
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "$(2): reference, netlist, hints and job in $(1)"
	@$(SYNTH) ref --top $(2) $(foreach lib,$(realpath $(3)),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings --threads $(EQCHECK_THREADS) -I rtl -o $(1)/in/ref.v $(4) \
	  > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	@$(PYTHON) scripts/drop_ports.py $(5) --top $(2) --port scan_out --out $(1)/in/net.v
	$(call eqcheck_hints,$(1),$(9),$(dir $(5)))
	@libs=$$(printf '%s, ' $(realpath $(3))); clocks=$$(printf '%s, ' $(6)); held=$$(printf '%s: 0, ' $(7)); \
	sed -e "s|@TOP@|$(2)|" -e "s|@LIBS@|$${libs%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
	  -e "s|@CONSTANTS@|$${held%, }|" -e "s|@CONTROL_RULE@|$(8)|" \
	  -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL)|" \
	  tools/eqcheck_job.yaml > $(1)/job.yaml
endef

# The hints are the inner stages of a synthesis run with the flow's
# settings. Without them the top ended with no answer after 9 minutes. The
# search only takes them as guidance, but they fit best when the run gives
# the flow's netlist again, which gatesyn does byte for byte.
# $(1) run folder, $(2) synthesis settings, $(3) the level's folder
define eqcheck_hints
	@$(2) SYNTH_OUT=$(1)/synth SYNTH_STAGES=$(1)/in/stages SYNTH_THREADS=$(EQCHECK_THREADS) \
	  $(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }
	@cmp -s $(1)/synth/1_synth.v $(3)1_synth.v \
	  || echo "note: the hints come from a netlist unlike $(3)1_synth.v"
endef

# The job, run in the real folder with its inputs one folder below, and its
# verdict with the points that differ. $(1) run folder
eqcheck_job = (cd $$(readlink -f $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1)
eqcheck_verdict = $(PYTHON) tools/eqcheck_report.py $(1)/report.json

# $(1) run folder
define eqcheck_pass
	@start=$$(date +%s); status=0; $(call eqcheck_job,$(1)) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); $(call eqcheck_verdict,$(1)) || true; \
	if [ $$status = 0 ]; then \
	  echo "EQUIVALENT in $$seconds s ($(1))"; \
	else \
	  echo "FAIL $(1): eqcheck exit $$status after $$seconds s"; exit 1; \
	fi
endef

.PHONY: equiv equiv-plane equiv-bfe equiv-selftest

equiv: equiv-plane equiv-bfe

# Tile: one clock, and the clock gates take scan_en as test enable
equiv-plane: route-plane
	$(call eqcheck_prepare,$(EQCHECK_DIR)/plane,plane,$(SLOW_LIBS),$(filter %.v,$(PLANE_RTL)), \
	  $(PLANE)/final.v,clk,scan_en,on,$(EQCHECK_PLANE_SYNTH))
	$(call eqcheck_pass,$(EQCHECK_DIR)/plane)

# Top: with six clocks the control rule is off, so glitches on clocks and
# resets and the crossings between clocks go unchecked. test_mode stays free.
EQCHECK_BFE_CLOCKS := core_clk cfg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3
EQCHECK_BFE_HELD := scan_en0 scan_en1 scan_en2 scan_en3

equiv-bfe: eco-bfe
	$(call eqcheck_prepare,$(EQCHECK_DIR)/bfe,bfe,$(SLOW_LIBS) $(BFE_MACRO_LIBS),$(filter %.v,$(BFE_RTL)), \
	  $(BFE)/final.v,$(EQCHECK_BFE_CLOCKS),$(EQCHECK_BFE_HELD),off,$(EQCHECK_BFE_SYNTH))
	$(call eqcheck_pass,$(EQCHECK_DIR)/bfe)

# The tile with the output buffer of lane_credit[0] made an inverter must
# fail, with that port among the points that differ
equiv-selftest: route-plane
	$(call eqcheck_prepare,$(EQCHECK_DIR)/selftest,plane,$(SLOW_LIBS),$(filter %.v,$(PLANE_RTL)), \
	  $(PLANE)/final.v,clk,scan_en,on,$(EQCHECK_PLANE_SYNTH))
	$(PYTHON) scripts/swap_cell.py $(EQCHECK_DIR)/selftest/in/net.v --net 'lane_credit[0]' \
	  --out $(EQCHECK_DIR)/selftest/in/net_bad.v
	mv $(EQCHECK_DIR)/selftest/in/net_bad.v $(EQCHECK_DIR)/selftest/in/net.v
	@status=0; $(call eqcheck_job,$(EQCHECK_DIR)/selftest) || status=$$?; \
	if $(call eqcheck_verdict,$(EQCHECK_DIR)/selftest) --expect 'lane_credit[0]' && [ $$status = 1 ]; then \
	  echo "$(EQCHECK_DIR)/selftest: failed as it must (exit 1, lane_credit[0])"; \
	else \
	  echo "FAIL $(EQCHECK_DIR)/selftest: exit $$status, and no difference at lane_credit[0]"; exit 1; \
	fi
