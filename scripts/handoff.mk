ifndef pnr_env
include flow/flow.mk
include flow/top.mk
include eco/eco.mk
endif

HANDOFF_CHECK ?= build/handoff_check
HANDOFF_CHECK_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff

# a level's modes, a mode's constraint files and the database, as its sign-off configuration names them
signoff_modes = $(shell $(PYTHON) -c 'import tomllib; \
  print(" ".join(mode["name"] for mode in tomllib.load(open("$(1)", "rb"))["mode"]))')
signoff_sdc = $(shell $(PYTHON) -c 'import tomllib; \
  print(" ".join(sdc for mode in tomllib.load(open("$(1)", "rb"))["mode"] if mode["name"] == "$(2)" for sdc in mode["sdc"]))')
signoff_odb = $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("$(1)", "rb"))["files"]["odb"])')

corner_libs = $(LIB_$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1)))))
partition_libs = $(MACRO_LIBS)

# Each hand-off SDC against the constraints as sign-off reads them: configuration $(1), design $(2),
# hand-off folder $(3), and $(4) names the level's own libraries of a corner. The database is the
# one that sign-off reads, the parasitics are the hand-off's, the clock gates are read as sign-off
# reads them.
define sdc_reference_check
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	$(foreach mode,$(call signoff_modes,$(1)),$(foreach corner,$(HANDOFF_CORNERS),\
	  log=$(HANDOFF_CHECK)/$(notdir $(3))_$(mode)_$(corner).log; \
	  DESIGN=$(2) MODE=$(mode) CORNER=$(corner) DB=$(call signoff_odb,$(1)) SPEF=$(3)/$(2)_$(corner).spef \
	    HANDOFF_SDC=$(3)/$(2)_$(mode)_$(corner).sdc SDC="$(call signoff_sdc,$(1),$(mode))" \
	    LIBS="$(call gate_libs,$(call corner_libs,$(corner)) $(call $(4),$(corner)))" OUT=$(HANDOFF_CHECK)/$(notdir $(3)) \
	    $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit scripts/handoff/sdc_reference.tcl \
	    > $$log 2>&1; \
	  grep -E "^(PASS|FAIL|  )|counts from" $$log; \
	  grep -q "^PASS" $$log || { status=1; grep -q "^FAIL" $$log || { tail -5 $$log; echo "FAIL  $$log: no verdict"; }; };)) \
	exit $$status
endef

.PHONY: handoff-sdc handoff-sdc-sc handoff-sdc-top handoff-sdc-eco

handoff-sdc:
	$(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-sdc-sc handoff-sdc-top

handoff-sdc-sc: $(GATE_LIB_FILES)
	$(call sdc_reference_check,signoff/txf_sc.toml,txf_sc,$(HANDOFF),partition_libs)

handoff-sdc-top: $(GATE_LIB_FILES)
	$(call sdc_reference_check,signoff/txf_top.toml,txf_top,$(TOP_HANDOFF),TOP_SC_LIB)

handoff-sdc-eco: $(GATE_LIB_FILES)
	$(call sdc_reference_check,signoff/txf_sc_eco.toml,txf_sc,$(ECO_HANDOFF),partition_libs)
