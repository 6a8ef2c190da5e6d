# Own timing of the routed layouts: the parasitics of each level, flat timing
# of the top with its tiles as netlists in every mode, and the skew within
# each shift group. Misses listed in signoff/pending don't fail.

PYTHON ?= /usr/bin/python3
TIMING_SCRIPTS := scripts/timing
TIMING_DIR = $(BUILD)/own
TIMING_MODES := func shift capture
TIMING_CORNERS := slow fast
TIMING_PENDING ?= signoff/pending
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Timing sessions run beside a layout run, at two threads each. The flat
# sessions of func and capture run in OpenSTA, the timer that the sign-off
# runs in OpenROAD, where the layout tool's timer read setup and hold
# otherwise by up to 36 ps (run 14). In shift, OpenSTA passed no clock
# edge through the clock gates, whose enables the shift constraints leave
# free: 31,536 of group 0's registers had no clock arrival, and a flat
# session ran over an hour without an answer. Shift and the skew check
# therefore stay in the layout tool.
# $(1) mode: the run command and the tool's name for the stamp
flat_run = $(if $(filter shift,$(1)),PNR_RUN,FLAT_RUN)
flat_tool = $(if $(filter shift,$(1)),$(PNR),$(FLAT_STA))
TIMING_THREADS ?= 2

FLAT_SESSIONS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
FLAT_RUNS := $(addprefix flat-timing-,$(FLAT_SESSIONS))
SKEW_RUNS := $(addprefix shift-skew-,$(TIMING_CORNERS))

.PHONY: spef-plane spef-bfe flat-timing shift-skew timing-selftest $(FLAT_RUNS) $(SKEW_RUNS)

spef-plane spef-bfe flat-timing shift-skew timing-selftest $(FLAT_RUNS) $(SKEW_RUNS): private THREADS = $(TIMING_THREADS)

# Parasitics
spef-plane: route-plane
	$(call stage,$(PLANE)/spef.sha1, \
	  $(PLANE)/final.odb $(TECH_LEF) $(CELL_LEFS) $(RC_RULES) $(TIMING_SCRIPTS)/spef.tcl, \
	  $(TIMING_CORNERS), \
	  $(PLANE)/final_slow.spef $(PLANE)/final_fast.spef, \
	  SPEF_DB=$(PLANE)/final.odb SPEF_MACRO_LEFS= SPEF_PREFIX=$(PLANE)/final \
	  $(call PNR_RUN,$(TIMING_SCRIPTS)/spef.tcl,$(PLANE)/spef.log))

spef-bfe: eco-bfe
	$(call stage,$(BFE)/spef.sha1, \
	  $(BFE)/final.odb $(TECH_LEF) $(CELL_LEFS) $(BFE_MACRO_LEFS) $(RC_RULES) $(TIMING_SCRIPTS)/spef.tcl, \
	  $(TIMING_CORNERS), \
	  $(BFE)/final_slow.spef $(BFE)/final_fast.spef, \
	  SPEF_DB=$(BFE)/final.odb SPEF_MACRO_LEFS="$(BFE_MACRO_LEFS)" SPEF_PREFIX=$(BFE)/final \
	  $(call PNR_RUN,$(TIMING_SCRIPTS)/spef.tcl,$(BFE)/spef.log))

# Sessions on the flat top. Each takes the netlists of both levels and the
# SPEF of its corner. A report is deleted before its session runs, so that a
# session that fails leaves none behind.
# $(1) corner
# The parasitics may come from elsewhere, such as a sign-off run's
# parasitics/SS.spef, where the own extraction can't run:
# FLAT_SPEF_bfe_slow, FLAT_SPEF_plane_fast and so on. $(1) level, $(2) corner
flat_spef = $(or $(FLAT_SPEF_$(1)_$(2)),$(BUILD)/$(1)/final_$(2).spef)
flat_spef_targets = $(if $(FLAT_SPEF_plane_slow),,spef-plane) $(if $(FLAT_SPEF_bfe_slow),,spef-bfe)
flat_inputs = $(BFE)/final.v $(PLANE)/final.v $(call flat_spef,bfe,$(1)) $(call flat_spef,plane,$(1)) \
  $(SRAM_LIB) $(TIMING_SCRIPTS)/read_flat.tcl /opt/signoff/sdc.tcl
flat_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))
# $(1) corner, $(2) constraints, $(3) report
flat_env = TIMING_CORNER=$(1) SDC_FILE=$(2) TIMING_REPORT=$(3) \
  TOP_NETLIST=$(BFE)/final.v TILE_NETLIST=$(PLANE)/final.v \
  TOP_SPEF=$(call flat_spef,bfe,$(1)) TILE_SPEF=$(call flat_spef,plane,$(1))

$(FLAT_RUNS): flat-timing-%:
	$(call stage,$(TIMING_DIR)/flat_timing_$*.sha1, \
	  $(call flat_inputs,$(lastword $(subst _, ,$*))) constraints/bfe/$(firstword $(subst _, ,$*)).sdc \
	  constraints/bfe/common.sdc $(TIMING_SCRIPTS)/flat_timing.tcl, \
	  $(call flat_tool,$(firstword $(subst _, ,$*))) $(call flat_libs,$(lastword $(subst _, ,$*))), \
	  $(TIMING_DIR)/flat_timing_$*.rpt, \
	  rm -f $(TIMING_DIR)/flat_timing_$*.rpt; \
	  TIMING_MODE=$(firstword $(subst _, ,$*)) \
	  $(call flat_env,$(lastword $(subst _, ,$*)),constraints/bfe/$(firstword $(subst _, ,$*)).sdc,$(TIMING_DIR)/flat_timing_$*.rpt) \
	  $(call $(call flat_run,$(firstword $(subst _, ,$*))),$(TIMING_SCRIPTS)/flat_timing.tcl,$(TIMING_DIR)/flat_timing_$*.log))

$(SKEW_RUNS): shift-skew-%:
	$(call stage,$(TIMING_DIR)/shift_skew_$*.sha1, \
	  $(call flat_inputs,$*) constraints/bfe/shift.sdc constraints/bfe/common.sdc \
	  $(TIMING_SCRIPTS)/shift_skew.tcl, \
	  $(PNR) $(call flat_libs,$*), \
	  $(TIMING_DIR)/shift_skew_$*.rpt, \
	  rm -f $(TIMING_DIR)/shift_skew_$*.rpt; \
	  $(call flat_env,$*,constraints/bfe/shift.sdc,$(TIMING_DIR)/shift_skew_$*.rpt) \
	  $(call PNR_RUN,$(TIMING_SCRIPTS)/shift_skew.tcl,$(TIMING_DIR)/shift_skew_$*.log))

# Every session runs, one at a time, and the summary judges them all
flat-timing: $(flat_spef_targets)
	@mkdir -p $(TIMING_DIR)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory $$run || status=1; \
	done; \
	$(PYTHON) $(TIMING_SCRIPTS)/check_timing.py --pending $(TIMING_PENDING) \
	  --summary $(TIMING_DIR)/flat_timing_summary.txt \
	  $(foreach session,$(FLAT_SESSIONS),--flat $(subst _, ,$(session)) $(TIMING_DIR)/flat_timing_$(session).rpt) \
	  || status=1; \
	exit $$status

shift-skew: $(flat_spef_targets)
	@mkdir -p $(TIMING_DIR)
	@status=0; \
	for run in $(SKEW_RUNS); do \
	  $(MAKE) --no-print-directory $$run || status=1; \
	done; \
	$(PYTHON) $(TIMING_SCRIPTS)/check_timing.py --pending $(TIMING_PENDING) \
	  --summary $(TIMING_DIR)/shift_skew_summary.txt \
	  $(foreach corner,$(TIMING_CORNERS),--skew $(corner) $(TIMING_DIR)/shift_skew_$(corner).rpt) \
	  || status=1; \
	exit $$status

# Both checks must fail on a small design whose tiles clock their flop
# behind a detour of eight buffers: setup and hold at a period too short to
# meet, and group 0 spread across the detour. The self-test's pending file
# turns two of the misses into open ones.
SELFTEST_CASE := tests/cases/timing_tiny
SELFTEST_DIR = $(TIMING_DIR)/selftest
selftest_env = TOP_NETLIST=$(SELFTEST_CASE)/bfe.v TILE_NETLIST=$(SELFTEST_CASE)/plane.v \
  TOP_SPEF=$(SELFTEST_CASE)/bfe.spef TILE_SPEF=$(SELFTEST_CASE)/plane.spef

timing-selftest:
	@mkdir -p $(SELFTEST_DIR)
	rm -f $(SELFTEST_DIR)/*.rpt
	TIMING_MODE=func TIMING_CORNER=slow SDC_FILE=$(SELFTEST_CASE)/tight.sdc \
	  TIMING_REPORT=$(SELFTEST_DIR)/flat_timing_func_slow.rpt $(selftest_env) \
	  $(call FLAT_RUN,$(TIMING_SCRIPTS)/flat_timing.tcl,$(SELFTEST_DIR)/flat_timing_func_slow.log)
	! $(PYTHON) $(TIMING_SCRIPTS)/check_timing.py --pending $(SELFTEST_CASE)/pending \
	  --flat func slow $(SELFTEST_DIR)/flat_timing_func_slow.rpt \
	  --flat capture slow $(SELFTEST_DIR)/flat_timing_capture_slow.rpt > $(SELFTEST_DIR)/flat_timing.log
	grep -q '^FAIL flat_timing_bfe_func_slow_setup' $(SELFTEST_DIR)/flat_timing.log
	grep -q '^OPEN flat_timing_bfe_func_slow_hold' $(SELFTEST_DIR)/flat_timing.log
	grep -q '^PASS flat_timing_bfe_func_slow_report' $(SELFTEST_DIR)/flat_timing.log
	grep -q '^FAIL flat_timing_bfe_capture_slow_report' $(SELFTEST_DIR)/flat_timing.log
	! $(PYTHON) $(TIMING_SCRIPTS)/check_timing.py \
	  --flat func fast tests/cases/timing_round/flat_timing_func_fast.rpt > $(SELFTEST_DIR)/flat_timing_round.log
	grep -q '^FAIL flat_timing_bfe_func_fast_hold' $(SELFTEST_DIR)/flat_timing_round.log
	grep -q '^PASS flat_timing_bfe_func_fast_setup' $(SELFTEST_DIR)/flat_timing_round.log
	for corner in $(TIMING_CORNERS); do \
	  TIMING_CORNER=$$corner SDC_FILE=$(SELFTEST_CASE)/shift.sdc \
	  TIMING_REPORT=$(SELFTEST_DIR)/shift_skew_$$corner.rpt $(selftest_env) \
	  $(call PNR_RUN,$(TIMING_SCRIPTS)/shift_skew.tcl,$(SELFTEST_DIR)/shift_skew_$$corner.log); \
	done
	! $(PYTHON) $(TIMING_SCRIPTS)/check_timing.py --pending $(SELFTEST_CASE)/pending \
	  $(foreach corner,$(TIMING_CORNERS),--skew $(corner) $(SELFTEST_DIR)/shift_skew_$(corner).rpt) \
	  > $(SELFTEST_DIR)/shift_skew.log
	grep -q '^FAIL shift_skew_bfe_group0_slow' $(SELFTEST_DIR)/shift_skew.log
	grep -q '^OPEN shift_skew_bfe_group0_fast' $(SELFTEST_DIR)/shift_skew.log
	grep -q '^PASS shift_skew_bfe_group1_slow' $(SELFTEST_DIR)/shift_skew.log

# Trial of several modes in one layout session (runs/009): read-only on the
# top's clock-tree database
TRIAL_DIR = $(BUILD)/trials
.PHONY: trial-modes
trial-modes:
	@mkdir -p $(TRIAL_DIR)
	$(bfe_env) TRIAL_REPORT=$(TRIAL_DIR)/modes.rpt \
	  $(call PNR_RUN,$(FLOW_DIR)/trials/modes.tcl,$(TRIAL_DIR)/modes.log)
	@cat $(TRIAL_DIR)/modes.rpt
