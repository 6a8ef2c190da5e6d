# Tool commands and options, included by the top Makefile

SYNTH  := gatesyn
PNR    := laypnr
SIM    := poppy
EQUIV  := eqcheck
VIEWER := openroad

# Every run is pinned to this many threads, so that two runs fit side by side
THREADS ?= 8

# Synthesis: tools/synth.tcl reads its settings from the environment.
# $(1) level folder
SYNTH_RUN = $(SYNTH) tools/synth.tcl > $(1)/1_synth.log 2>&1 \
  || { tail -n 30 $(1)/1_synth.log; exit 1; }

# Commands that laypnr has beyond OpenROAD's, which the layout scripts call
export PNR_HOOKS := tools/pnr_hooks.tcl

# Layout: one session a stage. $(1) script, $(2) log
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -n 30 $(2); exit 1; }

# Pictures are drawn by the viewer from a DEF. $(1) script, $(2) log
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit \
  -log $(2) $(1) > /dev/null 2>&1 || { tail -n 30 $(2); exit 1; }

# Hold lists of the top's ECO: OpenROAD's own extraction and timer read
# hold as the sign-off does (-23.6 ps at a tile's scan input in shift at
# FF), where laypnr's timer read +13.0 ps on the same routed design. Two
# threads a session, since six run in two rounds of three.
# $(1) script, $(2) log
STA_RUN = $(VIEWER) -no_init -no_splash -threads 2 -exit -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -n 30 $(2); exit 1; }

# Flat timing of both levels' netlists in func and capture, in OpenSTA:
# OpenROAD's reader wants a technology LEF for a netlist, and the tiles
# must link from their own netlist, not their abstract. $(1) script, $(2) log
FLAT_STA := sta
FLAT_RUN = $(FLAT_STA) -no_init -no_splash -threads 2 -exit $(1) > $(2) 2>&1 \
  || { tail -n 30 $(2); exit 1; }

# Simulator commands, run inside the run folder. $(1) top module, $(2)
# sources and options, $(3) seconds allowed. The event-driven run is four
# state, the compiled one two state.
SIMS_EVENT = timeout $(3) $(SIM) sim --top $(1) --timescale 1ns/1ps \
  --threads $(SIMS_THREADS) --build-threads $(SIMS_THREADS) $(2) > run.log 2>&1
SIMS_COMPILED = timeout $(3) $(SIM) verilate --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -j $(SIMS_THREADS) --top-module $(1) -Mdir obj -o sim $(2) \
  > build.log 2>&1 || { code=$$?; tail -n 20 build.log > run.log; exit $$code; }; timeout $(3) obj/sim > run.log 2>&1

# Equivalence checks
include tools/eqcheck.mk
