ifndef pnr_env
include flow/flow.mk
.DEFAULT_GOAL := flat-timing
endif

STA ?= sta
FLAT ?= build/flat
FLAT_THREADS := 4

# both levels as routed and extracted
FLAT_TOP_NETLIST ?= build/txf_top/9_final.v
FLAT_TOP_SPEF ?= build/txf_top/9_final.spef
FLAT_TOP_TREE ?= 1
FLAT_SC_NETLIST ?= build/txf_sc/9_final.v
FLAT_SC_SPEF ?= build/txf_sc/9_final.spef
FLAT_MODES ?= func shift

# the placed top, before its clock tree and extraction
FLAT_PLACED_DB ?= build/txf_top/5_2_place.odb
FLAT_PLACED_NETLIST := $(FLAT)/txf_top_placed.v

# a mode's constraint files, as sign-off reads them
# The margin for the partition views is left out, because flat timing reads the partitions' netlists.
FLAT_SDC_SKIP := constraints/txf_top/partition_views.sdc
flat_sdc = $(PYTHON) -c 'import sys, tomllib; \
  modes = tomllib.load(open("signoff/txf_top.toml", "rb"))["mode"]; \
  print(" ".join(sdc for mode in modes if mode["name"] == sys.argv[1] for sdc in mode["sdc"] if sdc not in sys.argv[2:]))'

# one sta session for each mode and corner, then the table
flat_sessions = mkdir -p $(FLAT) && rm -f $(FLAT)/summary.txt && \
  for mode in $(FLAT_MODES); do \
    for corner in ss ff; do \
      session=$(FLAT)/$${mode}_$${corner}; rm -f $$session.csv $$session.rpt; \
      echo "flat timing, $$mode at $$corner"; start=$$(date +%s); \
      MODE=$$mode CORNER=$$corner OUT=$(FLAT) SDC="$$($(flat_sdc) $$mode $(FLAT_SDC_SKIP))" \
        TOP_NETLIST=$(1) TOP_SPEF="$(2)" TOP_TREE=$(3) SC_NETLIST=$(FLAT_SC_NETLIST) SC_SPEF=$(FLAT_SC_SPEF) \
        LIB_SS="$(LIB_SS) $(MACRO_LIBS)" LIB_FF="$(LIB_FF) $(MACRO_LIBS)" MACROS="$(MACROS)" \
        $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat/timing.tcl > $$session.log 2>&1 \
        || { grep -v "^Warning" $$session.log | tail -5; echo "flat timing could not run, see $$session.log"; exit 1; }; \
      echo "  $$(( $$(date +%s) - start )) s"; \
    done; \
  done && \
  tclsh scripts/flat/summary.tcl $(FLAT) "$(FLAT_MODES)" runs/signoff.csv

.PHONY: flat-timing flat-trial flat-placed-netlist flat-views

# The flow's files are read, never made here: a missing one stops the session.
flat-timing:
	@$(call flat_sessions,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TOP_TREE))

flat-trial: flat-placed-netlist
	@$(call flat_sessions,$(FLAT_PLACED_NETLIST),,0)

flat-placed-netlist:
	@mkdir -p $(FLAT)
	@test -r $(FLAT_PLACED_DB) || { echo "$(FLAT_PLACED_DB) is missing"; exit 1; }
	@DB=$(FLAT_PLACED_DB) NETLIST=$(FLAT_PLACED_NETLIST) $(OPENROAD) -no_init -no_splash -threads $(FLAT_THREADS) -exit \
	  scripts/flat/placed_netlist.tcl > $(FLAT)/placed_netlist.log 2>&1 \
	  || { tail -5 $(FLAT)/placed_netlist.log; exit 1; }

# the partition's Liberty views against its netlist and extraction at the lane inputs, one sta
# session for each form and corner
FLAT_SC_VIEWS ?= build/txf_sc/views
VIEW_CHECK_PORTS ?= in_data* in_valid
VIEW_CHECK_TOLERANCE ?= 0.1

flat-views:
	@mkdir -p $(FLAT)
	@for corner in ss ff; do \
	  libs="$(LIB_SS)"; test $$corner = ss || libs="$(LIB_FF)"; \
	  for form in flat view; do \
	    view=; test $$form = flat || view=$(FLAT_SC_VIEWS)/txf_sc_$$corner.lib; \
	    CORNER=$$corner OUT=$(FLAT) VIEW=$$view TOLERANCE=$(VIEW_CHECK_TOLERANCE) PORTS="$(VIEW_CHECK_PORTS)" \
	      SC_NETLIST=$(FLAT_SC_NETLIST) SC_SPEF=$(FLAT_SC_SPEF) SDC="$(addprefix constraints/txf_sc/,func.sdc conditions.sdc)" \
	      LIBS="$$libs $(MACRO_LIBS)" $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat/view_check.tcl \
	      > $(FLAT)/view_check_$${corner}_$$form.log 2>&1 \
	      || { grep -v "^Warning" $(FLAT)/view_check_$${corner}_$$form.log | tail -5; exit 1; }; \
	  done; \
	  grep -v "^Warning" $(FLAT)/view_check_$${corner}_view.log | tail -1; \
	done
