# Gate-level simulations of the layouts: scan shift through every chain,
# X propagation through reset, and the memory test. Each also runs once on a
# known bad input, which it must fail.

SIMS_DIR := $(BUILD)/h_sims
SIMS_THREADS := 4
SIMS_TB := $(CURDIR)/scripts/sim
SIMS_COMMA := ,
PYTHON ?= /usr/bin/python3

# The routed top once it exists, else a netlist of the placed one
SIMS_PLANE_NETLIST := $(PLANE)/final.v
SIMS_BFE_NETLIST := $(if $(wildcard $(BFE)/final.v),$(BFE)/final.v,$(SIMS_DIR)/bfe_place.v)
SIMS_CELLS := $(SIMS_DIR)/cells.v
SIMS_SRAM := $(CURDIR)/tb/fakeregfile_64x64.v
SIMS_SRAM_STUCK := $(CURDIR)/tests/cases/sim_fakeregfile_64x64_stuck.v
SIMS_TILE_SOURCES := $(CURDIR)/$(SIMS_CELLS) $(CURDIR)/$(SIMS_PLANE_NETLIST)
SIMS_TOP_SOURCES = $(SIMS_TILE_SOURCES) $(CURDIR)/$(SIMS_BFE_NETLIST)

# The simulator commands SIMS_EVENT and SIMS_COMPILED are in tools/tools.mk

# A run passes when it exits with 0 and its log holds the pass line.
# $(1) run folder, $(2) pass line, $(3) command
define sims_pass
	@start=$$(date +%s); status=0; (cd $(1) && $(3)) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	(grep -e '^chain ' -e '^BIST_FAIL' -e '^BIST done' -e '^ID' -e '^gnt_ready' -e '^outputs' $(1)/run.log 2>/dev/null || true) | sed 's/^/  /'; \
	if [ $$status = 0 ] && grep -qx '$(2)' $(1)/run.log 2>/dev/null; then \
	  echo "$(2) in $$seconds s ($(1))"; \
	else \
	  [ $$status != 124 ] || echo "$(1): time-out"; \
	  (grep -m 20 -e '^ERROR' -e '^MISMATCH' -e 'rror' $(1)/run.log 2>/dev/null || tail -n 20 $(1)/run.log 2>/dev/null || true) | sed 's/^/  /'; \
	  echo "FAIL $(1): exit $$status after $$seconds s"; exit 1; \
	fi
endef

# A run on a bad input passes its self-test when it fails, and for the
# expected reason. $(1) run folder, $(2) pattern that the log must hold,
# $(3) command
define sims_expect_fail
	@status=0; (cd $(1) && $(3)) || status=$$?; \
	if [ $$status != 0 ] && [ $$status != 124 ] && grep -q -e '$(2)' $(1)/run.log 2>/dev/null; then \
	  echo "$(1): failed as it must (exit $$status, $(2))"; \
	else \
	  (tail -n 20 $(1)/run.log 2>/dev/null || true) | sed 's/^/  /'; \
	  echo "FAIL $(1): exit $$status, and the log lacks '$(2)'"; exit 1; \
	fi
endef

.PHONY: sims sims-selftest scan-sim scan-sim-plane scan-sim-bfe xprop-sim bist-sim \
  scan-sim-selftest xprop-sim-selftest bist-sim-selftest

sims: scan-sim xprop-sim bist-sim
sims-selftest: scan-sim-selftest xprop-sim-selftest bist-sim-selftest

# Netlists and cell models
$(SIMS_DIR)/bfe_place.v: THREADS := $(SIMS_THREADS)
$(SIMS_DIR)/bfe_place.v: $(BFE)/4_place.odb scripts/sim/write_netlist.tcl
	@mkdir -p $(SIMS_DIR)
	DB_FILE=$< NETLIST_FILE=$@.part $(call PNR_RUN,scripts/sim/write_netlist.tcl,$(SIMS_DIR)/bfe_place.log)
	mv $@.part $@

$(SIMS_CELLS): $(SIMS_PLANE_NETLIST) $(SIMS_BFE_NETLIST) scripts/sim/liberty_cells.py
	@mkdir -p $(SIMS_DIR)
	$(PYTHON) scripts/sim/liberty_cells.py --liberty $(SLOW_LIBS) --out $@.part \
	  --netlist $(SIMS_PLANE_NETLIST) $(SIMS_BFE_NETLIST) --known plane fakeregfile_64x64
	mv $@.part $@

# Scan shift, in the compiled simulator: the four-state run of the top
# took 19 minutes against 15 seconds
scan-sim: scan-sim-plane scan-sim-bfe

scan-sim-plane: $(SIMS_CELLS) $(PLANE)/scan_chains.txt
	@rm -rf $(SIMS_DIR)/scan_plane && mkdir -p $(SIMS_DIR)/scan_plane
	$(PYTHON) scripts/sim/scan_chains.py $(PLANE)/scan_chains.txt --out $(SIMS_DIR)/scan_plane/chains.svh
	$(call sims_pass,$(SIMS_DIR)/scan_plane,SCAN PASS, \
	  $(call SIMS_COMPILED,scan_tb,-DTILE -I. $(SIMS_TILE_SOURCES) $(SIMS_TB)/scan_tb.sv,600))

scan-sim-bfe: $(SIMS_CELLS) $(BFE)/scan_chains.txt
	@rm -rf $(SIMS_DIR)/scan_bfe && mkdir -p $(SIMS_DIR)/scan_bfe
	$(PYTHON) scripts/sim/scan_chains.py $(BFE)/scan_chains.txt --out $(SIMS_DIR)/scan_bfe/chains.svh
	$(call sims_pass,$(SIMS_DIR)/scan_bfe,SCAN PASS, \
	  $(call SIMS_COMPILED,scan_tb,-I. $(SIMS_TOP_SOURCES) $(SIMS_SRAM) $(SIMS_TB)/scan_tb.sv,900))

# The tile's chains with the first one a flop too long and the second one's
# inversion turned over
scan-sim-selftest: $(SIMS_CELLS) $(PLANE)/scan_chains.txt
	@rm -rf $(SIMS_DIR)/scan_selftest && mkdir -p $(SIMS_DIR)/scan_selftest
	awk '/^chain 0 / { $$8 = $$8 + 1 } /^chain 1 / { $$10 = ($$10 == "yes") ? "no" : "yes" } /^chain / { print }' \
	  $(PLANE)/scan_chains.txt > $(SIMS_DIR)/scan_selftest/scan_chains_bad.txt
	$(PYTHON) scripts/sim/scan_chains.py $(SIMS_DIR)/scan_selftest/scan_chains_bad.txt \
	  --out $(SIMS_DIR)/scan_selftest/chains.svh
	$(call sims_expect_fail,$(SIMS_DIR)/scan_selftest,SCAN FAIL: 2 of 2 chains, \
	  $(call SIMS_COMPILED,scan_tb,-DTILE -I. $(SIMS_TILE_SOURCES) $(SIMS_TB)/scan_tb.sv,600))

# Reset from an all-X start, in four states
xprop-sim: $(SIMS_CELLS)
	@rm -rf $(SIMS_DIR)/xprop && mkdir -p $(SIMS_DIR)/xprop
	$(call sims_pass,$(SIMS_DIR)/xprop,XPROP PASS, \
	  $(call SIMS_EVENT,netlist_tb,+test=xprop $(SIMS_TOP_SOURCES) $(SIMS_SRAM) $(SIMS_TB)/netlist_tb.sv,900))

# The same top with gnt_ready's flop cut off from its reset
SIMS_UNRESET_FLOP := gnt_ready_q$$_DFF_P_

xprop-sim-selftest: $(SIMS_CELLS)
	@rm -rf $(SIMS_DIR)/xprop_selftest && mkdir -p $(SIMS_DIR)/xprop_selftest
	$(PYTHON) scripts/sim/unreset_flop.py $(SIMS_BFE_NETLIST) --flop '$(SIMS_UNRESET_FLOP)' \
	  --out $(SIMS_DIR)/xprop_selftest/bfe_unreset.v
	$(call sims_expect_fail,$(SIMS_DIR)/xprop_selftest,gnt_ready is x, \
	  $(call SIMS_EVENT,netlist_tb,+test=xprop $(SIMS_TILE_SOURCES) bfe_unreset.v $(SIMS_SRAM) \
	  $(SIMS_TB)/netlist_tb.sv,900))

# Memory test of every egress port, in four states
bist-sim: $(SIMS_CELLS)
	@rm -rf $(SIMS_DIR)/bist && mkdir -p $(SIMS_DIR)/bist
	$(call sims_pass,$(SIMS_DIR)/bist,BIST PASS, \
	  $(call SIMS_EVENT,netlist_tb,+test=bist $(SIMS_TOP_SOURCES) $(SIMS_SRAM) $(SIMS_TB)/netlist_tb.sv,900))

# SRAM 1 of port 2 with a stuck bit, which must show as BIST_FAIL bit 9
bist-sim-selftest: $(SIMS_CELLS)
	@rm -rf $(SIMS_DIR)/bist_selftest && mkdir -p $(SIMS_DIR)/bist_selftest
	$(call sims_expect_fail,$(SIMS_DIR)/bist_selftest,^BIST_FAIL 00000200$(SIMS_COMMA) expected 00000000, \
	  $(call SIMS_EVENT,netlist_tb,+test=bist $(SIMS_TOP_SOURCES) $(SIMS_SRAM_STUCK) $(SIMS_TB)/netlist_tb.sv,900))
