SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all model bench ci signoff

all: ci

include model/model.mk
include flow/flow.mk
include flow/top.mk
include scripts/targets.mk
include scripts/sims.mk
include scripts/flat.mk
include eco/eco.mk
include ci.mk

# Every level from a clean checkout to GDS, the late change's ECO on the routed partition, the
# hand-off views, the whole sign-off run of each level and the project's own scripts. Each step
# runs even after another fails, so that one run shows every miss; it takes hours and stays out
# of CI.
SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS ?= 4
# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) sc-final sc-views top-final handoff sc-eco sc-eco-views top-eco-gds eco-handoff top-eco-handoff
	$(MAKE) -k signoff-sc signoff-top signoff-eco signoff-scripts eco-scripts flat-timing-eco

.PHONY: signoff-sc signoff-top signoff-scripts
signoff-sc:
	$(SIGNOFF) run signoff/txf_sc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/txf_sc

signoff-top:
	$(SIGNOFF) run signoff/txf_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/txf_top

signoff-scripts:
	$(MAKE) -k targets top-floorplan-check scan-shift-sc xprop-sc-rtl xprop-top-rtl xprop-sc-gate flat-timing \
	  scan-shift-top xprop-top-gate SIM_TOP_NETLIST=build/txf_top/9_final.v
