# Top-level testbench: build with Verilator, then every run with its plusargs,
# which are joined by commas within one run

BFE_TB_DIR    := build/h_tb_top
BFE_TB_BIN    := $(BFE_TB_DIR)/obj/Vbfe_tb
BFE_TB_PERIOD := 0.6779
BFE_TB_JOBS   := 4

BFE_TB_RUNS := \
  +test=workload \
  +test=single_flow \
  +test=ordering \
  +test=drops \
  +test=errors \
  +test=planes \
  +test=bist \
  +test=core_reset \
  +test=cfg_reset \
  +test=reset_sweep \
  +test=both_reset \
  +test=plane_order,+plane=5

BFE_TB_SOURCES := tb/bfe_tb.sv
BFE_TB_DEPENDS := $(BFE_TB_SOURCES) tb/bfe_tb_checks.sv $(wildcard tb/bfe_tb_*.svh) model/bfe_model.sv
BFE_TB_RTL     := $(wildcard rtl/*.v)
BFE_TB_MODELS  := tb/fakeregfile_64x64.v $(wildcard tb/cells/*.v)

$(BFE_TB_BIN): $(BFE_TB_DEPENDS) $(BFE_TB_RTL) rtl/bfe_defs.vh $(BFE_TB_MODELS)
	mkdir -p $(BFE_TB_DIR)/obj
	verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j $(BFE_TB_JOBS) \
	  -Irtl --top-module bfe_tb -Mdir $(BFE_TB_DIR)/obj -o Vbfe_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BFE_TB_SOURCES) $(BFE_TB_RTL) $(BFE_TB_MODELS) > $(BFE_TB_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(BFE_TB_DIR)/build.log; exit 1)

# A run passes when it exits with 0 and its last line, past Verilator's own
# closing report, is BENCH PASS
.PHONY: bench
bench: $(BFE_TB_BIN)
	@passed=0; failed=0; \
	for run in $(BFE_TB_RUNS); do \
	  name=$$(echo $${run#+test=} | tr -d + | tr , _); \
	  log=$(BFE_TB_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  code=0; \
	  $(BFE_TB_BIN) $$(echo $$run | tr , ' ') +period_ns=$(BFE_TB_PERIOD) > $$log 2>&1 || code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$( (grep -v '^- ' $$log || true) | tail -n 1); \
	  if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    passed=$$((passed + 1)); printf '  PASS %-20s %5.1f s\n' "$$run" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf '  FAIL %-20s %5.1f s\n' "$$run" "$$seconds"; \
	    (grep -m 5 -e '^ERROR' -e '%Error' $$log || true) | sed 's/^/      /'; \
	  fi; \
	  (grep '^FIGURE' $$log || true) | sed 's/^/      /'; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# The workload at each plane depth that the specification allows, over a
# longer window. Each depth gets its own copy of bfe_defs.vh, found ahead of
# the one in rtl/. It measures and judges nothing: it prints the egress ports
# of each seed, worst first, and fails only when a build fails or a run gives
# no figure.
BFE_TB_DEPTHS       := 6 12 16
BFE_TB_DEPTH_SEEDS  := bench 1 2 3 4 5 6 7 8
BFE_TB_DEPTH_WINDOW := 12000

$(BFE_TB_DIR)/depth%/obj/Vbfe_tb: $(BFE_TB_DEPENDS) $(BFE_TB_RTL) rtl/bfe_defs.vh $(BFE_TB_MODELS)
	mkdir -p $(BFE_TB_DIR)/depth$*/obj
	sed 's/^`define BFE_BUF_DEPTH .*/`define BFE_BUF_DEPTH $*/' rtl/bfe_defs.vh > $(BFE_TB_DIR)/depth$*/bfe_defs.vh
	grep -q '^`define BFE_BUF_DEPTH $*$$' $(BFE_TB_DIR)/depth$*/bfe_defs.vh
	verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j $(BFE_TB_JOBS) \
	  -I$(BFE_TB_DIR)/depth$* -Irtl --top-module bfe_tb -Mdir $(BFE_TB_DIR)/depth$*/obj -o Vbfe_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BFE_TB_SOURCES) $(BFE_TB_RTL) $(BFE_TB_MODELS) > $(BFE_TB_DIR)/depth$*/build.log 2>&1 \
	  || (tail -n 30 $(BFE_TB_DIR)/depth$*/build.log; exit 1)

# One run: depth and seed
define BFE_TB_DEPTH_RUN
d=$${1%:*}; s=$${1#*:}; \
if [ $$s = bench ]; then arg=""; else arg="+seed=$$s"; fi; \
$(BFE_TB_DIR)/depth$$d/obj/Vbfe_tb +test=workload $$arg +window=$(BFE_TB_DEPTH_WINDOW) \
  +period_ns=$(BFE_TB_PERIOD) > $(BFE_TB_DIR)/depth$$d/workload_$$s.log 2>&1 || true
endef

.PHONY: workload-depths
workload-depths: $(foreach depth,$(BFE_TB_DEPTHS),$(BFE_TB_DIR)/depth$(depth)/obj/Vbfe_tb)
	@for depth in $(BFE_TB_DEPTHS); do for seed in $(BFE_TB_DEPTH_SEEDS); do echo $$depth:$$seed; done; done \
	  | xargs -P $(BFE_TB_JOBS) -I{} sh -c '$(BFE_TB_DEPTH_RUN)' run {}
	@status=0; \
	for depth in $(BFE_TB_DEPTHS); do \
	  for seed in $(BFE_TB_DEPTH_SEEDS); do \
	    log=$(BFE_TB_DIR)/depth$$depth/workload_$$seed.log; \
	    worst=$$(sed -n 's/^FIGURE egress_permille //p' $$log); \
	    ports=$$(sed -n 's/^workload: egress [0-7] carried \([0-9]*\) words.*/\1/p' $$log | sort -n | tr '\n' ' '); \
	    if [ -z "$$worst" ] || [ $$(echo "$$ports" | wc -w) != 8 ]; then \
	      echo "BUF_DEPTH $$depth seed $$seed: no figure"; status=1; \
	    else \
	      echo "BUF_DEPTH $$depth seed $$seed, $(BFE_TB_DEPTH_WINDOW) cycles: ports $$ports(words per 1000 cycles)"; \
	    fi; \
	  done; \
	done; \
	exit $$status
