SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
# Thread counts are pinned, here and at each level, since a stage repeats exactly only at the
# same count; so is Python's string hashing, for any script that walks a set.
THREADS := 8
export PYTHONHASHSEED := 0

.PHONY: FORCE sc-synth sc-floorplan sc-pdn sc-scan sc-gpl sc-place sc-abstract sc-cts sc-route sc-final sc-views sc-handoff sc-clean

# kit views
NLDM := $(PLATFORM_DIR)/lib/NLDM
asap7_libs = $(foreach vt,$(2),\
  $(NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
asap7_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# the first threshold gives the flops, ties and clock buffers
VT ?= L R
VT_FIRST = $(firstword $(VT))

# clock buffers and repeaters come from the fastest threshold, which repair never takes
CLOCK_VT := SL
CELL_VT = $(VT) $(CLOCK_VT)
MACROS := fakeregfile_128x64 fakeram7_64x28
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(call asap7_lefs,$(CELL_VT))
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(NLDM)/$(m).lib)
LIB_SS = $(call asap7_libs,SS,$(CELL_VT))
LIB_TT = $(call asap7_libs,TT,$(CELL_VT))
LIB_FF = $(call asap7_libs,FF,$(CELL_VT))

# Sessions that pick the port delays' reference register as sign-off does read the sequential
# libraries with the clock gates' open-gate arc unconditional (flow/clock_gate_arcs.py). With the
# kit's copies, a gate whose SE is held at 1 in the shift mode passes no rising edge, and the
# registers behind it drop out of the mean clock arrival.
GATE_LIBS := build/liberty
gate_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(GATE_LIBS)/$(notdir $(lib)),$(lib)))
GATE_LIB_FILES = $(filter $(GATE_LIBS)/%,$(call gate_libs,$(LIB_SS) $(LIB_TT) $(LIB_FF)))
gate_lib_env = LIB_SS="$(call gate_libs,$(LIB_SS) $(1))" LIB_TT="$(call gate_libs,$(LIB_TT) $(2))" \
  LIB_FF="$(call gate_libs,$(LIB_FF) $(3))"

$(GATE_LIBS)/%.lib: $(NLDM)/%.lib flow/clock_gate_arcs.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/clock_gate_arcs.py $< $@

# DFFHQx4 and the flops and latches without a scan twin stay out
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL

export FLOW_HOME PLATFORM_DIR THREADS

synth_env = DESIGN=$(1) OUT=build/$(1) FILES="$(2)" BLACKBOXES="$(3)" \
  LIB_SYNTH="$(call asap7_libs,SS,$(VT))" LIB_MACROS="$(MACRO_LIBS)" \
  LIB_DFF="$(NLDM)/asap7sc7p5t_SEQ_$(VT_FIRST)VT_SS_nldm_220123.lib" \
  DONT_USE="$(DONT_USE)" CLOCK_PERIOD=$(4) \
  ABC_DRIVER=BUFx2_ASAP7_75t_$(VT_FIRST) ABC_LOAD=3.898 \
  TIEHI="TIEHIx1_ASAP7_75t_$(VT_FIRST) H" TIELO="TIELOx1_ASAP7_75t_$(VT_FIRST) L" \
  MIN_BUF="BUFx2_ASAP7_75t_$(VT_FIRST) A Y"

pnr_env = DESIGN=$(1) OUT=build/$(1) SDC=$(2) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  LIB_SS="$(LIB_SS) $(MACRO_LIBS)" LIB_TT="$(LIB_TT) $(MACRO_LIBS)" LIB_FF="$(LIB_FF) $(MACRO_LIBS)" \
  MACROS="$(MACROS)" VT="$(VT)" CLOCK_VT=$(CLOCK_VT) DONT_USE="$(DONT_USE)" SYNC_FIRST_STAGE="*sync.meta*"

# a stage's sum holds a hash of its inputs and is rewritten only when that changes, so make reruns
# from the first stage whose scripts, settings or upstream sum differ
stage_sum = mkdir -p $(@D); { cat $(1); echo '$(strip $(2))'; } | sha1sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run a stage with its log and its time
run_stage = mkdir -p $(dir $(2)); start=$$(date +%s); \
  ( $(1) ) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
  touch $(dir $(2))runtimes.txt; sed -i '/^$(notdir $(basename $(2))) /d' $(dir $(2))runtimes.txt; \
  echo "$(notdir $(basename $(2))) $$(( $$(date +%s) - start )) s" >> $(dir $(2))runtimes.txt

openroad_stage = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

include flow/txf_sc/config.mk
