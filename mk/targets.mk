# Targets that sign-off doesn't measure, on the routed layouts: static IR
# drop at 1.25 times each mode's power with the drops of both levels added,
# and the utilization, SLVT, hold-buffer and scan-chain targets. The folders
# of the levels are set further down the Makefile, so names here are
# expanded only when a recipe runs. Misses listed in signoff/pending don't fail.

OWN_DIR = $(BUILD)/own
IR_DIR = $(OWN_DIR)/ir
PYTHON ?= /usr/bin/python3

# IR settings
# Power comes from the typical libraries and is drawn at their 0.7 V; the
# limit is 3% of the 0.63 V that the design is timed at.
IR_SCALE := 1.25
IR_SUPPLY := 0.7
IR_CHECK_SUPPLY := 0.63
IR_LIMIT_PCT := 3.0
IR_SRAM_W := 1.5e-3
IR_SHIFT_ACTIVITY := 0.5
IR_FUNC_ACTIVITY := 0.1

# The functional power of a level comes from the power table of its sign-off
# run, by make signoff or by hand, where there is one, else from the stated
# activity. An empty IR_WORKLOAD_DIRS leaves the tables out. $(1) level
IR_WORKLOAD_DIRS = $(SIGNOFF_DIR) $(BUILD)/signoff
ir_workload = $(firstword $(wildcard $(addsuffix /$(1)/power/instances.tsv,$(IR_WORKLOAD_DIRS))))

ir_mode_env = IR_MODE=$(2) IR_SDC=constraints/$(1)/$(2).sdc IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) \
  IR_OUT=$(IR_DIR)/$(1)_$(2) \
  IR_WORKLOAD="$(if $(filter func,$(2)),$(call ir_workload,$(1)))" \
  IR_ACTIVITY=$(if $(filter func,$(2)),$(IR_FUNC_ACTIVITY),$(IR_SHIFT_ACTIVITY))

ir_plane_env = IR_LEVEL=plane IR_DB=$(PLANE)/final.odb IR_SOURCE_LAYER=M6 IR_EDGE_PINS=keep \
  IR_MACRO_LEFS= IR_MACRO_LIBS= IR_MACRO_POWER= IR_MACRO_POWER_FILES=

ir_bfe_env = IR_LEVEL=bfe IR_DB=$(BFE)/final.odb IR_SOURCE_LAYER=M9 IR_EDGE_PINS=drop \
  IR_MACRO_LEFS="$(SRAM_LEF) $(PLANE)/plane.lef" IR_MACRO_LIBS="$(SRAM_LIB) $(PLANE)/plane_typ.lib" \
  IR_MACRO_POWER="fakeregfile_64x64 $(IR_SRAM_W)" IR_MACRO_POWER_FILES="plane $(IR_DIR)/plane_$(1)/power.txt"

# One session at a time: the tile, then the top with the tile's power.
# $(1) mode
define ir_analyze
	@rm -rf $(IR_DIR)/plane_$(1) $(IR_DIR)/bfe_$(1) && mkdir -p $(IR_DIR)/plane_$(1) $(IR_DIR)/bfe_$(1)
	$(ir_plane_env) $(call ir_mode_env,plane,$(1)) \
	  $(call PNR_RUN,scripts/ir/ir.tcl,$(IR_DIR)/plane_$(1)/ir.log)
	$(call ir_bfe_env,$(1)) $(call ir_mode_env,bfe,$(1)) \
	  $(call PNR_RUN,scripts/ir/ir.tcl,$(IR_DIR)/bfe_$(1)/ir.log)
endef

ir_check = $(PYTHON) scripts/ir/ir_check.py --pending signoff/pending --scale $(IR_SCALE) \
  --supply $(IR_CHECK_SUPPLY) --limit-pct $(IR_LIMIT_PCT)

.PHONY: ir ir-shift ir-func ir-selftest targets targets-selftest

ir ir-shift ir-func: THREADS := 2

ir-shift ir-func: ir-%:
	$(call ir_analyze,$*)
	$(ir_check) --run $* $(IR_DIR)/plane_$* $(IR_DIR)/bfe_$* | tee $(IR_DIR)/$*.txt

# Both modes, checked together
ir:
	$(call ir_analyze,shift)
	$(call ir_analyze,func)
	$(ir_check) --run shift $(IR_DIR)/plane_shift $(IR_DIR)/bfe_shift \
	  --run func $(IR_DIR)/plane_func $(IR_DIR)/bfe_func | tee $(IR_DIR)/summary.txt

# The check on made-up runs: each level within the limit but not their sum,
# then a run whose VSS voltages are missing
IR_CASES := tests/cases/ir

ir-selftest:
	@mkdir -p $(OWN_DIR)
	! $(ir_check) --run shift $(IR_CASES)/plane_shift $(IR_CASES)/bfe_shift > $(OWN_DIR)/selftest_ir.log
	grep -q '^PASS ir_shift_plane_vdd' $(OWN_DIR)/selftest_ir.log
	grep -q '^PASS ir_shift_bfe_vdd' $(OWN_DIR)/selftest_ir.log
	grep -q '^FAIL ir_shift_combined_vdd' $(OWN_DIR)/selftest_ir.log
	! $(ir_check) --run func $(IR_CASES)/plane_func $(IR_CASES)/bfe_func > $(OWN_DIR)/selftest_ir_read.log
	grep -q '^FAIL ir_func_inputs: cannot check' $(OWN_DIR)/selftest_ir_read.log

# Utilization, SLVT, hold buffers and scan chains
TARGETS_LEFS = $(CELL_LEFS) $(SRAM_LEF) $(PLANE)/plane.lef

targets:
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/targets.py --pending signoff/pending --lef $(TARGETS_LEFS) \
	  --level plane $(PLANE)/final.def $(PLANE)/scan_chains.txt \
	  --level bfe $(BFE)/final.def $(BFE)/scan_chains.txt \
	  --floorplan plane $(PLANE)/2_floorplan.log \
	  $(foreach log,4_place 5_cts 6_route,--stage-log plane $(PLANE)/$(log).log) | tee $(OWN_DIR)/targets.txt

# A small tile that misses every target
targets-selftest:
	@mkdir -p $(OWN_DIR)
	! $(PYTHON) scripts/targets.py --lef $(CELL_LEFS) \
	  --level plane tests/cases/targets_bad_plane.def tests/cases/targets_bad_chains.txt \
	  --floorplan plane tests/cases/targets_bad_floorplan.log > $(OWN_DIR)/selftest_targets.log
	grep -q '^FAIL target_plane_slvt' $(OWN_DIR)/selftest_targets.log
	grep -q '^FAIL target_plane_hold_buffers' $(OWN_DIR)/selftest_targets.log
	grep -q '^FAIL target_plane_scan_chains' $(OWN_DIR)/selftest_targets.log
	grep -q '^FAIL target_plane_scan_report' $(OWN_DIR)/selftest_targets.log
	grep -q '^FAIL target_plane_utilization' $(OWN_DIR)/selftest_targets.log
	! $(PYTHON) scripts/targets.py --lef $(CELL_LEFS) \
	  --level bfe tests/cases/targets_cut.def tests/cases/targets_bad_chains.txt > $(OWN_DIR)/selftest_targets_read.log
	grep -q '^FAIL target_bfe_inputs: cannot check' $(OWN_DIR)/selftest_targets_read.log
