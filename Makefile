# duitama-bfe build: the plane tile, then the top

.DEFAULT_GOAL := flow
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk
-include tb/bench.mk
-include tb/plane_bench.mk
-include model/model.mk
include mk/targets.mk
include mk/timing.mk
include mk/handoff.mk

BUILD := build

# Kit
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT

# $(1) corner tag (SS, TT, FF)
cell_libs = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_*.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export SLOW_LIBS := $(call cell_libs,SS)
export FAST_LIBS := $(call cell_libs,FF)
export TYP_LIBS  := $(call cell_libs,TT)

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The platform's congestion list, plus every flop that has no scan twin
# (DFFHQx4, DFFLQx4, the set-reset flop) and the latches
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*

export THREADS
export FLOW_DIR := flow

# A stage runs again only when the content of its inputs or its settings
# changes. The sum of both is kept beside its outputs, so that a reused build
# folder skips what is unchanged, whatever the files' dates.
# $(1) stamp, $(2) inputs, $(3) settings, $(4) outputs, $(5) command
define stage
	@mkdir -p $(dir $(1))
	@name=$(basename $(1)); \
	sum=$$( { echo "$(strip $(3))"; sha1sum $(2) | cut -c1-40; } | sha1sum | cut -c1-40 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ] && $(foreach out,$(4),[ -s $(out) ] &&) true; then \
	  echo "$$name: inputs unchanged, kept"; \
	else \
	  rm -f $(1); \
	  echo "$$name: running"; \
	  start=$$(date +%s); \
	  $(5); \
	  for out in $(4); do \
	    [ -s $$out ] || { echo "$$name: $$out was not written"; exit 1; }; \
	  done; \
	  echo "$$sum" > $(1); \
	  echo "$$name: $$(( $$(date +%s) - start )) s" | tee -a $(dir $(1))times.txt; \
	fi
endef

# Every layout stage also reads the shared procedures and the tool's hooks
LAYOUT_COMMON := $(wildcard $(FLOW_DIR)/common/*.tcl) $(PNR_HOOKS)

# ---------------------------------------------------------------------------
# Plane tile

PLANE := $(BUILD)/plane
PLANE_RTL := $(addprefix rtl/,plane.v plane_sw2.v plane_sw4.v plane_buffer.v \
  plane_output.v lfsr.v clock_gate.v) rtl/bfe_defs.vh
PLANE_SDC := constraints/plane/func.sdc
PLANE_SDC_FILES := $(PLANE_SDC) constraints/plane/common.sdc

plane_env = RESULTS=$(PLANE) DESIGN=plane SDC_FILE=$(PLANE_SDC)

.PHONY: synth-plane floorplan-plane pdn-plane place-plane cts-plane route-plane final-plane views-plane

synth-plane:
	$(call stage,$(PLANE)/1_synth.sha1, \
	  $(PLANE_RTL) $(PLANE_SDC_FILES) tools/synth.tcl, \
	  $(SLOW_LIBS) $(DONT_USE), \
	  $(PLANE)/1_synth.v, \
	  SYNTH_TOP=plane SYNTH_OUT=$(PLANE) SYNTH_SOURCES="$(filter %.v,$(PLANE_RTL))" \
	  SYNTH_INCLUDE=rtl SYNTH_SDC=$(PLANE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(call SYNTH_RUN,$(PLANE)))

floorplan-plane: synth-plane
	$(call stage,$(PLANE)/2_floorplan.sha1, \
	  $(PLANE)/1_synth.v $(PLANE_SDC_FILES) $(FLOW_DIR)/plane/floorplan.tcl \
	  $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_COMMON), \
	  $(SLOW_LIBS) $(DONT_USE), \
	  $(PLANE)/2_floorplan.odb, \
	  $(plane_env) $(call PNR_RUN,$(FLOW_DIR)/plane/floorplan.tcl,$(PLANE)/2_floorplan.log))

pdn-plane: floorplan-plane
	$(call stage,$(PLANE)/3_pdn.sha1, \
	  $(PLANE)/2_floorplan.odb $(FLOW_DIR)/plane/pdn.tcl $(LAYOUT_COMMON), \
	  , \
	  $(PLANE)/3_pdn.odb, \
	  $(plane_env) $(call PNR_RUN,$(FLOW_DIR)/plane/pdn.tcl,$(PLANE)/3_pdn.log))

place-plane: pdn-plane
	$(call stage,$(PLANE)/4_place.sha1, \
	  $(PLANE)/3_pdn.odb $(PLANE_SDC_FILES) $(FLOW_DIR)/plane/place.tcl $(FLOW_DIR)/scan_stitch.tcl \
	  $(LAYOUT_COMMON), \
	  $(SLOW_LIBS) $(DONT_USE), \
	  $(PLANE)/4_place.odb $(PLANE)/4_place.def $(PLANE)/scan_chains.txt, \
	  $(plane_env) $(call PNR_RUN,$(FLOW_DIR)/plane/place.tcl,$(PLANE)/4_place.log))

# Clock tree, with setup and hold repaired against it
cts-plane: place-plane
	$(call stage,$(PLANE)/5_cts.sha1, \
	  $(PLANE)/4_place.odb $(PLANE_SDC_FILES) $(FLOW_DIR)/plane/cts.tcl $(LAYOUT_COMMON), \
	  $(SLOW_LIBS) $(FAST_LIBS) $(TYP_LIBS) $(DONT_USE), \
	  $(PLANE)/5_cts.odb, \
	  $(plane_env) $(call PNR_RUN,$(FLOW_DIR)/plane/cts.tcl,$(PLANE)/5_cts.log))

# Routing, fill, and the routed database, netlist and GDS that sign-off reads
route-plane: cts-plane
	$(call stage,$(PLANE)/6_route.sha1, \
	  $(PLANE)/5_cts.odb $(PLANE_SDC_FILES) $(FLOW_DIR)/plane/route.tcl $(LAYOUT_COMMON), \
	  $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(CELL_GDS), \
	  $(PLANE)/final.odb $(PLANE)/final.def $(PLANE)/final.v $(PLANE)/final.gds, \
	  $(plane_env) $(call PNR_RUN,$(FLOW_DIR)/plane/route.tcl,$(PLANE)/6_route.log))

# Routed checks: unconstrained endpoints, supply, unrouted nets, macros
route-checks-plane: route-plane
	$(call stage,$(PLANE)/6_route_checks.sha1, \
	  $(PLANE)/final.odb $(PLANE_SDC_FILES) $(FLOW_DIR)/route_checks.tcl $(LAYOUT_COMMON), \
	  $(SLOW_LIBS), \
	  $(PLANE)/6_route_checks.rpt, \
	  $(plane_env) MACRO_LEFS= MACRO_LIBS= \
	  $(call PNR_RUN,$(FLOW_DIR)/route_checks.tcl,$(PLANE)/6_route_checks.log))

# Abstract and timing views of the routed tile for the top, one session a
# corner, from the constraints without the driving cell
final-plane: route-plane
	$(call stage,$(PLANE)/7_final.sha1, \
	  $(PLANE)/final.odb $(PLANE_SDC_FILES) $(FLOW_DIR)/plane/finish.tcl $(LAYOUT_COMMON), \
	  $(SLOW_LIBS) $(FAST_LIBS) $(TYP_LIBS), \
	  $(PLANE)/plane.lef $(PLANE)/plane_slow.lib $(PLANE)/plane_fast.lib $(PLANE)/plane_typ.lib, \
	  for corner in slow fast typ; do \
	    $(plane_env) SDC_NO_DRIVER=1 VIEW_CORNER=$$corner \
	    $(call PNR_RUN,$(FLOW_DIR)/plane/finish.tcl,$(PLANE)/7_final_$$corner.log); \
	  done)

# The top reads the views of the routed tile
views-plane: final-plane

# ---------------------------------------------------------------------------
# Top

BFE := $(BUILD)/bfe
BFE_SDC := constraints/bfe/func.sdc
BFE_SDC_FILES := $(BFE_SDC) constraints/bfe/common.sdc
PLANE_ONLY := $(addprefix rtl/,plane.v plane_sw2.v plane_sw4.v plane_buffer.v plane_output.v lfsr.v)
BFE_RTL := $(filter-out $(PLANE_ONLY),$(wildcard rtl/*.v)) rtl/bfe_defs.vh
BFE_MACRO_LEFS := $(SRAM_LEF) $(PLANE)/plane.lef
BFE_MACRO_LIBS := $(SRAM_LIB) $(PLANE)/plane_slow.lib

# Every layout stage of the top also reads its shared settings
BFE_COMMON := $(LAYOUT_COMMON) $(FLOW_DIR)/bfe/common.tcl

bfe_env = RESULTS=$(BFE) DESIGN=bfe SDC_FILE=$(BFE_SDC) PLANE_RESULTS=$(PLANE)

.PHONY: synth-bfe floorplan-bfe pdn-bfe place-bfe

# The tiles are black boxes with the timing view of the placed tile
synth-bfe: views-plane
	$(call stage,$(BFE)/1_synth.sha1, \
	  $(BFE_RTL) $(BFE_SDC_FILES) $(BFE_MACRO_LIBS) tools/synth.tcl, \
	  $(SLOW_LIBS) $(DONT_USE), \
	  $(BFE)/1_synth.v, \
	  SYNTH_TOP=bfe SYNTH_OUT=$(BFE) SYNTH_SOURCES="$(filter %.v,$(BFE_RTL))" \
	  SYNTH_INCLUDE=rtl SYNTH_SDC=$(BFE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(BFE_MACRO_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(BFE_MACRO_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(call SYNTH_RUN,$(BFE)))

floorplan-bfe: synth-bfe
	$(call stage,$(BFE)/2_floorplan.sha1, \
	  $(BFE)/1_synth.v $(BFE_MACRO_LEFS) $(BFE_MACRO_LIBS) $(BFE_SDC_FILES) \
	  $(FLOW_DIR)/bfe/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_COMMON), \
	  $(SLOW_LIBS) $(DONT_USE), \
	  $(BFE)/2_floorplan.odb, \
	  $(bfe_env) $(call PNR_RUN,$(FLOW_DIR)/bfe/floorplan.tcl,$(BFE)/2_floorplan.log))

pdn-bfe: floorplan-bfe
	$(call stage,$(BFE)/3_pdn.sha1, \
	  $(BFE)/2_floorplan.odb $(FLOW_DIR)/bfe/pdn.tcl $(LAYOUT_COMMON), \
	  , \
	  $(BFE)/3_pdn.odb, \
	  $(bfe_env) $(call PNR_RUN,$(FLOW_DIR)/bfe/pdn.tcl,$(BFE)/3_pdn.log))

place-bfe: pdn-bfe
	$(call stage,$(BFE)/4_place.sha1, \
	  $(BFE)/3_pdn.odb $(BFE_MACRO_LIBS) $(BFE_SDC_FILES) $(FLOW_DIR)/bfe/place.tcl \
	  $(FLOW_DIR)/scan_stitch.tcl $(PLANE)/scan_chains.txt $(BFE_COMMON), \
	  $(SLOW_LIBS) $(DONT_USE), \
	  $(BFE)/4_place.odb $(BFE)/4_place.def $(BFE)/scan_chains.txt, \
	  $(bfe_env) $(call PNR_RUN,$(FLOW_DIR)/bfe/place.tcl,$(BFE)/4_place.log))

# Clock tree, balanced against the tiles' views, with setup and hold repaired
BFE_VIEWS := $(SRAM_LIB) $(PLANE)/plane_slow.lib $(PLANE)/plane_fast.lib $(PLANE)/plane_typ.lib

.PHONY: cts-bfe route-bfe test-ends-bfe eco-bfe

cts-bfe: place-bfe
	$(call stage,$(BFE)/5_cts.sha1, \
	  $(BFE)/4_place.odb $(BFE_MACRO_LEFS) $(BFE_VIEWS) $(BFE_SDC_FILES) $(FLOW_DIR)/bfe/cts.tcl \
	  $(BFE_COMMON), \
	  $(SLOW_LIBS) $(FAST_LIBS) $(TYP_LIBS) $(DONT_USE), \
	  $(BFE)/5_cts.odb, \
	  $(bfe_env) $(call PNR_RUN,$(FLOW_DIR)/bfe/cts.tcl,$(BFE)/5_cts.log))

# Routing, fill, and the routed database, netlist and GDS, with the tiles'
# layout merged in
route-bfe: cts-bfe
	$(call stage,$(BFE)/6_route.sha1, \
	  $(BFE)/5_cts.odb $(BFE_MACRO_LEFS) $(BFE_VIEWS) $(PLANE)/final.gds $(BFE_SDC_FILES) \
	  $(FLOW_DIR)/bfe/route.tcl $(BFE_COMMON), \
	  $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(CELL_GDS), \
	  $(BFE)/6_route.odb, \
	  $(bfe_env) $(call PNR_RUN,$(FLOW_DIR)/bfe/route.tcl,$(BFE)/6_route.log))

# Hold ends of every mode on the routed database for the ECO, one mode and
# corner a session. With both corners loaded the reference registers of
# the port budgets came out other than sign-off's, which then found input
# hold misses of up to 12 ps at FF that the flow had not seen (run 11).
# They are timed in OpenROAD from a DEF of the database, since the layout
# tool's timer read hold up to 36 ps better than the sign-off (run 14):
# the three modes of a corner side by side.
HOLD_MODES := func shift capture
HOLD_CORNERS := slow fast
TEST_ENDS := $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(BFE)/7_test_ends_$(mode)_$(corner).txt))
TEST_SETUP := $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(BFE)/7_setup_ends_$(mode)_$(corner).txt))
TEST_SLEW := $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(BFE)/7_slew_pins_$(mode)_$(corner).txt))

test-ends-bfe: route-bfe
	$(call stage,$(BFE)/7_test_ends.sha1, \
	  $(BFE)/6_route.odb $(BFE_MACRO_LEFS) $(BFE_VIEWS) $(BFE_SDC_FILES) \
	  $(foreach mode,$(HOLD_MODES),constraints/bfe/$(mode).sdc) $(FLOW_DIR)/bfe/route_def.tcl \
	  $(FLOW_DIR)/bfe/test_ends.tcl $(LAYOUT_COMMON), \
	  $(SLOW_LIBS) $(FAST_LIBS), \
	  $(TEST_ENDS) $(TEST_SETUP) $(TEST_SLEW), \
	  $(bfe_env) $(call PNR_RUN,$(FLOW_DIR)/bfe/route_def.tcl,$(BFE)/7_route_def.log) && \
	  $(foreach corner,$(HOLD_CORNERS),pids=""; \
	    $(foreach mode,$(HOLD_MODES),( $(bfe_env) TEST_SDC=constraints/bfe/$(mode).sdc \
	      TEST_CORNER=$(corner) TEST_ENDS=$(BFE)/7_test_ends_$(mode)_$(corner).txt \
	      TEST_SETUP=$(BFE)/7_setup_ends_$(mode)_$(corner).txt TEST_SLEW=$(BFE)/7_slew_pins_$(mode)_$(corner).txt \
	      $(call STA_RUN,$(FLOW_DIR)/bfe/test_ends.tcl,$(BFE)/7_test_ends_$(mode)_$(corner).log) ) & pids="$$pids $$!";) \
	    for pid in $$pids; do wait $$pid || exit 1; done;) rm -f $(BFE)/6_route.def)

# ECO on the routed database, fill, and the database, netlist and GDS that
# sign-off reads
eco-bfe: test-ends-bfe
	$(call stage,$(BFE)/7_eco.sha1, \
	  $(BFE)/6_route.odb $(TEST_ENDS) $(TEST_SETUP) $(TEST_SLEW) $(BFE_MACRO_LEFS) $(BFE_VIEWS) $(PLANE)/final.gds $(BFE_SDC_FILES) \
	  $(FLOW_DIR)/bfe/eco.tcl $(BFE_COMMON), \
	  $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(CELL_GDS), \
	  $(BFE)/final.odb $(BFE)/final.def $(BFE)/final.v $(BFE)/final.gds, \
	  $(bfe_env) TEST_ENDS="$(TEST_ENDS)" TEST_SETUP="$(TEST_SETUP)" TEST_SLEW="$(TEST_SLEW)" \
	    $(call PNR_RUN,$(FLOW_DIR)/bfe/eco.tcl,$(BFE)/7_eco.log))

# ---------------------------------------------------------------------------
# Pictures of the placed layouts

route-checks-bfe: eco-bfe
	$(call stage,$(BFE)/6_route_checks.sha1, \
	  $(BFE)/final.odb $(BFE_MACRO_LEFS) $(BFE_MACRO_LIBS) $(BFE_SDC_FILES) \
	  $(FLOW_DIR)/route_checks.tcl $(LAYOUT_COMMON), \
	  $(SLOW_LIBS), \
	  $(BFE)/6_route_checks.rpt, \
	  $(bfe_env) MACRO_LEFS="$(BFE_MACRO_LEFS)" MACRO_LIBS="$(BFE_MACRO_LIBS)" \
	  $(call PNR_RUN,$(FLOW_DIR)/route_checks.tcl,$(BFE)/6_route_checks.log))

.PHONY: route-checks-plane route-checks-bfe

.PHONY: pictures picture-plane picture-bfe picture-plane-routed picture-bfe-routed

picture-plane: place-plane
	$(call stage,$(PLANE)/picture.sha1, \
	  $(PLANE)/4_place.def $(FLOW_DIR)/picture.tcl, 0.04, \
	  $(PLANE)/4_place.png, \
	  DEF_FILE=$(PLANE)/4_place.def IMAGE_FILE=$(PLANE)/4_place.png EXTRA_LEFS= IMAGE_RESOLUTION=0.04 \
	  $(call VIEW_RUN,$(FLOW_DIR)/picture.tcl,$(PLANE)/picture.log))

picture-bfe: place-bfe
	$(call stage,$(BFE)/picture.sha1, \
	  $(BFE)/4_place.def $(BFE_MACRO_LEFS) $(FLOW_DIR)/picture.tcl, 0.1, \
	  $(BFE)/4_place.png, \
	  DEF_FILE=$(BFE)/4_place.def IMAGE_FILE=$(BFE)/4_place.png EXTRA_LEFS="$(BFE_MACRO_LEFS)" \
	  IMAGE_RESOLUTION=0.1 \
	  $(call VIEW_RUN,$(FLOW_DIR)/picture.tcl,$(BFE)/picture.log))

# Routed levels
picture-plane-routed: route-plane
	$(call stage,$(PLANE)/picture_routed.sha1, \
	  $(PLANE)/final.def $(FLOW_DIR)/picture.tcl, 0.04, \
	  $(PLANE)/final.png, \
	  DEF_FILE=$(PLANE)/final.def IMAGE_FILE=$(PLANE)/final.png EXTRA_LEFS= IMAGE_RESOLUTION=0.04 \
	  $(call VIEW_RUN,$(FLOW_DIR)/picture.tcl,$(PLANE)/picture_routed.log))

picture-bfe-routed: eco-bfe
	$(call stage,$(BFE)/picture_routed.sha1, \
	  $(BFE)/final.def $(BFE_MACRO_LEFS) $(FLOW_DIR)/picture.tcl, 0.1, \
	  $(BFE)/final.png, \
	  DEF_FILE=$(BFE)/final.def IMAGE_FILE=$(BFE)/final.png EXTRA_LEFS="$(BFE_MACRO_LEFS)" \
	  IMAGE_RESOLUTION=0.1 \
	  $(call VIEW_RUN,$(FLOW_DIR)/picture.tcl,$(BFE)/picture_routed.log))

pictures: picture-plane picture-bfe picture-plane-routed picture-bfe-routed

# Small copies for the documents, scaled down by ImageMagick
.PHONY: doc-pictures

doc-pictures: pictures
	@mkdir -p doc/images
	convert $(PLANE)/4_place.png -resize 1200x -strip -colors 64 PNG8:doc/images/plane_place.png
	convert $(BFE)/4_place.png -resize 1600x -strip -colors 64 PNG8:doc/images/bfe_place.png
	convert $(PLANE)/final.png -resize 1200x -strip -colors 64 PNG8:doc/images/plane_routed.png
	convert $(BFE)/final.png -resize 1600x -strip -colors 64 PNG8:doc/images/bfe_routed.png

.PHONY: flow

flow: synth-plane floorplan-plane place-plane cts-plane route-plane route-checks-plane final-plane \
  synth-bfe floorplan-bfe place-bfe cts-bfe route-bfe eco-bfe route-checks-bfe pictures

# Landing checks, which use the folders above
include mk/ci.mk
include mk/sims.mk
include mk/signoff.mk
