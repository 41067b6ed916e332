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
include scripts/handoff.mk
include eco/eco.mk
include scripts/repeat.mk
include ci.mk

# Every level from a clean checkout to GDS, the late change's ECO on the routed partition, the
# hand-off views, the whole sign-off run of each level and the project's own scripts. Each step
# runs even after another fails, so that one run shows every miss; it takes hours and stays out
# of CI.
SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS ?= 4
# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
#
# The partition's sign-off and its ECO go beside the top's build, and the top's two sign-off runs
# beside each other and beside the hand-off, which they do not read; each build runs one stage at a
# time, so that its stages repeat at their pinned thread counts.
signoff:
	mkdir -p build
	{ date -u +%FT%TZ; git rev-parse HEAD; grep -m1 "model name" /proc/cpuinfo; grep -m1 flags /proc/cpuinfo; nproc; uname -r; } > build/host.txt
	$(MAKE) sc-final sc-views
	status=0; \
	$(MAKE) -k -j3 signoff-sc signoff-sc-eco-build signoff-top-build || status=1; \
	$(MAKE) -k -j1 top-eco-gds || status=1; \
	$(MAKE) -k -j3 signoff-top signoff-top-eco signoff-handoff || status=1; \
	$(MAKE) -k signoff-scripts eco-scripts flat-timing-eco || status=1; \
	exit $$status

.PHONY: signoff-top-build signoff-sc-eco-build signoff-handoff
signoff-top-build:
	$(MAKE) -j1 top-final

signoff-handoff:
	$(MAKE) -j1 handoff eco-handoff top-eco-handoff

signoff-sc-eco-build:
	$(MAKE) -j1 sc-eco sc-eco-views
	$(MAKE) signoff-sc-eco

.PHONY: signoff-sc signoff-top signoff-scripts
signoff-sc:
	$(SIGNOFF) run signoff/txf_sc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/txf_sc

signoff-top:
	$(SIGNOFF) run signoff/txf_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/txf_top

signoff-scripts:
	$(MAKE) -k targets top-floorplan-check scan-shift-sc xprop-sc-rtl xprop-top-rtl xprop-sc-gate flat-timing \
	  scan-shift-top xprop-top-gate handoff-sdc flat-views SIM_TOP_NETLIST=build/txf_top/9_final.v
