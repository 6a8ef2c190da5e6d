# Plane tile testbench and the BUF_DEPTH saturation sweep

PLANE_TB_DIR := build/h_tb_plane
PLANE_TB_PERIOD_NS := 0.6779
PLANE_TB_SOURCES := tb/plane_tb.sv $(wildcard rtl/*.v rtl/*.vh tb/cells/*.v)
PLANE_TB_COMMA := ,

# One word a run, plusargs joined by commas
PLANE_TB_RUNS := \
  +test=routing,+seed=11,+plane_id=0 \
  +test=routing,+seed=12,+plane_id=7 \
  +test=latency,+seed=13,+plane_id=3 \
  +test=credits,+seed=21,+plane_id=1 \
  +test=credits,+seed=22,+plane_id=6 \
  +test=reset,+seed=31,+plane_id=4 \
  +test=saturation,+sender=ideal,+seed=41,+plane_id=2 \
  +test=saturation,+sender=grant,+seed=42,+plane_id=5

# The sweep measures over a window four times longer than the sign-off runs
PLANE_TB_SATURATION_RUNS := $(addsuffix $(PLANE_TB_COMMA)+window=2000000,$(filter +test=saturation%,$(PLANE_TB_RUNS)))
PLANE_TB_DEPTHS := 6 12 16

# $(1) extra options, $(2) build folder
PLANE_TB_VERILATE = verilator --binary --timing -Wno-fatal --top-module plane_tb --build-jobs 4 \
  $(1) -Irtl -y rtl -y tb/cells -Mdir $(2)/obj tb/plane_tb.sv > $(2)/build.log 2>&1 \
  || { tail -n 40 $(2)/build.log; exit 1; }

# $(1) build folder, $(2) runs. A run passes when it exits with 0 and the
# last line of its log, the simulator's own report aside, is BENCH PASS.
PLANE_TB_LOOP = \
  for run in $(2); do \
    name=$$(echo $$run | tr -d + | tr , _); \
    code=0; \
    $(1)/obj/Vplane_tb $$(echo $$run | tr , ' ') +period_ns=$(PLANE_TB_PERIOD_NS) > $(1)/$$name.log 2>&1 || code=$$?; \
    last=$$( (grep -v '^- ' $(1)/$$name.log || true) | tail -n 1); \
    printf '  %-64s %s\n' "$$name" "$$last"; \
    (grep -h '^FIGURE\|^ERROR' $(1)/$$name.log || true) | sed 's/^/      /'; \
    [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] || status=1; \
  done

.PHONY: plane-bench plane-saturation

$(PLANE_TB_DIR)/obj/Vplane_tb: $(PLANE_TB_SOURCES)
	@mkdir -p $(PLANE_TB_DIR)
	$(call PLANE_TB_VERILATE,,$(PLANE_TB_DIR))

plane-bench: $(PLANE_TB_DIR)/obj/Vplane_tb
	@status=0; $(call PLANE_TB_LOOP,$(PLANE_TB_DIR),$(PLANE_TB_RUNS)); exit $$status

# Each depth gets its own copy of bfe_defs.vh, found ahead of the one in rtl/
$(PLANE_TB_DIR)/depth%/obj/Vplane_tb: $(PLANE_TB_SOURCES)
	@mkdir -p $(PLANE_TB_DIR)/depth$*
	sed 's/^`define BFE_BUF_DEPTH .*/`define BFE_BUF_DEPTH $*/' rtl/bfe_defs.vh > $(PLANE_TB_DIR)/depth$*/bfe_defs.vh
	grep -q '^`define BFE_BUF_DEPTH $*$$' $(PLANE_TB_DIR)/depth$*/bfe_defs.vh
	$(call PLANE_TB_VERILATE,-I$(PLANE_TB_DIR)/depth$*,$(PLANE_TB_DIR)/depth$*)

plane-saturation: $(foreach depth,$(PLANE_TB_DEPTHS),$(PLANE_TB_DIR)/depth$(depth)/obj/Vplane_tb)
	@status=0; \
	$(foreach depth,$(PLANE_TB_DEPTHS),echo "BUF_DEPTH $(depth)"; \
	  $(call PLANE_TB_LOOP,$(PLANE_TB_DIR)/depth$(depth),$(PLANE_TB_SATURATION_RUNS));) \
	exit $$status
