ifndef pnr_env
include flow/flow.mk
endif

# databases, read only
TARGETS_SC_DB ?= build/txf_sc/9_final.odb
TARGETS_SC_SPEF ?= build/txf_sc/9_final.spef
TARGETS_SC_SDC ?= constraints/txf_sc/func.sdc constraints/txf_sc/conditions.sdc
TARGETS_TOP_DB ?= $(firstword $(wildcard $(addprefix build/txf_top/,9_final.odb 8_route.odb 7_cts.odb 5_2_place.odb)) \
  build/txf_top/9_final.odb)

# limits
UTILIZATION_TARGET ?= 53
UTILIZATION_TOLERANCE ?= 2
CHANNEL_LIMIT ?= 12
SLVT_LIMIT ?= 28
LATENCY_LIMIT ?= 5
INSERTION_LIMIT ?= 200

targets_python = $(OPENROAD) -python -no_splash -threads 4 -exit
targets_openroad = $(OPENROAD) -no_init -no_splash -threads 4 -exit

insertion_env = TARGET_DB=$(TARGETS_SC_DB) TARGET_SPEF=$(TARGETS_SC_SPEF) TARGET_SDC="$(TARGETS_SC_SDC)" \
  CORNER=$(1) LIBS="$(2) $(MACRO_LIBS)" LIMIT=$(3)

.PHONY: targets target-utilization target-channels target-slvt target-latency target-insertion \
  target-insertion-ss target-insertion-ff

# every target runs even after one misses
targets:
	$(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) target-utilization target-channels \
	  target-slvt target-latency target-insertion

target-utilization:
	$(targets_python) scripts/targets/utilization.py $(TARGETS_SC_DB) $(UTILIZATION_TARGET) $(UTILIZATION_TOLERANCE)

target-channels:
	$(targets_python) scripts/targets/channels.py $(TARGETS_SC_DB) $(CHANNEL_LIMIT)

target-slvt:
	$(targets_python) scripts/targets/slvt_share.py $(SLVT_LIMIT) $(TARGETS_SC_DB) $(TARGETS_TOP_DB)

target-latency:
	$(targets_python) scripts/targets/port_latency.py $(TARGETS_TOP_DB) $(LATENCY_LIMIT)

target-insertion: target-insertion-ss target-insertion-ff

# the budget holds at SS, and FF gives the early figures for the top
target-insertion-ss:
	@$(call insertion_env,ss,$(LIB_SS),$(INSERTION_LIMIT)) $(targets_openroad) scripts/targets/clock_insertion.tcl

target-insertion-ff:
	@$(call insertion_env,ff,$(LIB_FF),) $(targets_openroad) scripts/targets/clock_insertion.tcl
