# Hand-off views of both levels, with a manifest for each. The rules name
# the Makefile's folders only in their recipes, because this file is read
# before those are set.

HANDOFF = $(BUILD)/handoff
HANDOFF_VIEWS = $(HANDOFF)/views
HANDOFF_CORNERS := slow fast typ
HANDOFF_SPEF_CORNERS := slow fast
HANDOFF_CONSTRAINTS := func shift capture common

.PHONY: handoff handoff-plane handoff-bfe views-bfe

handoff: handoff-plane handoff-bfe

# Abstract and timing views of the routed top, one session a corner, from
# the constraints without the driving cell, as for the tile
views-bfe: eco-bfe final-plane
	$(call stage,$(HANDOFF_VIEWS)/bfe.sha1, \
	  $(BFE)/final.odb $(BFE_MACRO_LEFS) $(BFE_VIEWS) $(BFE_SDC_FILES) $(FLOW_DIR)/bfe/finish.tcl \
	  $(LAYOUT_COMMON), \
	  $(SLOW_LIBS) $(FAST_LIBS) $(TYP_LIBS), \
	  $(HANDOFF_VIEWS)/bfe.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/bfe_$(corner).lib), \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(bfe_env) SDC_NO_DRIVER=1 VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_VIEWS) \
	    $(call PNR_RUN,$(FLOW_DIR)/bfe/finish.tcl,$(HANDOFF_VIEWS)/bfe_$$corner.log); \
	  done)

# Copies of a level's files and their manifest (file, bytes, SHA-1)
# $(1) level, $(2) files
define handoff_level
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(2) $(HANDOFF)/$(1)/
	@cd $(HANDOFF)/$(1) && { \
	  printf '%-20s %12s  %s\n' file bytes sha1; \
	  for file in $(notdir $(2)); do \
	    printf '%-20s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha1sum $$file | cut -c1-40); \
	  done; } > manifest.txt
	@cat $(HANDOFF)/$(1)/manifest.txt
endef

handoff-plane: final-plane spef-plane
	$(call handoff_level,plane, \
	  $(PLANE)/final.gds $(PLANE)/plane.lef $(foreach corner,$(HANDOFF_CORNERS),$(PLANE)/plane_$(corner).lib) \
	  $(PLANE)/final.v $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(PLANE)/final_$(corner).spef) \
	  $(foreach name,$(HANDOFF_CONSTRAINTS),constraints/plane/$(name).sdc))

handoff-bfe: views-bfe spef-bfe
	$(call handoff_level,bfe, \
	  $(BFE)/final.gds $(HANDOFF_VIEWS)/bfe.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/bfe_$(corner).lib) \
	  $(BFE)/final.v $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(BFE)/final_$(corner).spef) \
	  $(foreach name,$(HANDOFF_CONSTRAINTS),constraints/bfe/$(name).sdc))
