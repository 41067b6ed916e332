FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
VERILATOR ?= verilator
ECO := build/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-rtl eco-bench

# copies of the frozen RTL and benches with the late change; the frozen sources stay as they are
eco-rtl: $(ECO)/patched

$(ECO)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*/*.sv)
	rm -rf $(ECO)/rtl $(ECO)/tb $@
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO) -p1 -F0 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# both benches on the patched RTL, every run of each, as signoff runs them (Verilator, +period_ns last)
ECO_BENCH := $(ECO)/bench
ECO_BENCH_THREADS := 4
eco_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))')
ECO_TOP_FILES = $(call eco_field,designs/txf_top_eco.json,["files"]) $(call eco_field,designs/txf_top_eco.json,["bench"]["files"])
ECO_SC_FILES = $(call eco_field,designs/txf_sc_eco.json,["files"]) build/eco/tb/txf_sc_tb.sv
ECO_MODELS = rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_64x28.sv $(SIM_CELLS)

# build $(1) of top module $(2) from files $(3), then run each line of $(4) as one run's plusargs
define eco_bench_runs
	@mkdir -p $(ECO_BENCH)/$(1)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(ECO_BENCH_THREADS) --top-module $(2) \
	  --Mdir $(ECO_BENCH)/$(1)/obj $(ECO_MODELS) $(3) > $(ECO_BENCH)/$(1)/build.log 2>&1 \
	  || { tail -20 $(ECO_BENCH)/$(1)/build.log; exit 1; }
	@$(PYTHON) -c 'import json, tomllib; print("\n".join($(4)))' > $(ECO_BENCH)/$(1)/runs.txt
	@failed=0; while read -r args; do \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s%N); \
	  $(ECO_BENCH)/$(1)/obj/V$(2) $$args +period_ns=1.0 > "$(ECO_BENCH)/$(1)/$$name.log" 2>&1; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  last=$$(grep -v "^- " "$(ECO_BENCH)/$(1)/$$name.log" | tail -1); \
	  figures=$$(grep "^FIGURE" "$(ECO_BENCH)/$(1)/$$name.log" | cut -d' ' -f2- | tr '\n' ' '); \
	  printf "%-10s %-32s %-12s %3d.%d s  %s\n" "$(1)" "$$name" "$$last" $$((tenths / 10)) $$((tenths % 10)) "$$figures" \
	    | tee -a $(ECO_BENCH)/results.txt; \
	  grep -q "BENCH FAIL\|%Error\|Assertion failed" "$(ECO_BENCH)/$(1)/$$name.log" && failed=1; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done < $(ECO_BENCH)/$(1)/runs.txt; echo $$failed > $(ECO_BENCH)/$(1)/failed
endef

# the run lists of the top bench and of the partition's own bench, which the frozen level lists
ECO_TOP_RUNS := json.load(open("designs/txf_top_eco.json"))["bench"]["plusargs"]
ECO_SC_RUNS := tomllib.load(open("signoff/txf_sc.toml", "rb"))["extra_bench"][0]["plusargs"]

eco-bench: $(ECO)/patched $(SIM_CELLS)
	@rm -f $(ECO_BENCH)/results.txt
	$(call eco_bench_runs,txf_tb,txf_tb,$(ECO_TOP_FILES),$(ECO_TOP_RUNS))
	$(call eco_bench_runs,txf_sc_tb,txf_sc_tb,$(ECO_SC_FILES),$(ECO_SC_RUNS))
	@! grep -q 1 $(ECO_BENCH)/txf_tb/failed $(ECO_BENCH)/txf_sc_tb/failed

# partition ECO on the frozen routed partition
SC_ECO := build/txf_sc_eco
ECO_SC_RTL = $(call eco_field,designs/txf_sc_eco.json,["files"])

.PHONY: sc-eco sc-eco-synth sc-eco-views

sc-eco-synth: $(SC_ECO)/1_synth.v

# the patched RTL through the frozen flow's synthesis, settings unchanged
$(SC_ECO)/1_synth.v: $(ECO)/patched flow/synth.tcl
	@echo "txf_sc_eco 1_synth"
	@$(call run_stage,$(call synth_env,txf_sc,$(ECO_SC_RTL),$(SC_BLACKBOXES),$(SC_PERIOD)) OUT=$(SC_ECO) \
	  $(YOSYS) -c flow/synth.tcl,$(SC_ECO)/1_synth.log)
	@cat $(SC_ECO)/reports/1_synth_vt.rpt

# the changed registers are those whose logic Yosys cannot prove equal to the frozen netlist's; their
# cones come from the new netlist, down to frozen nets of the same structure
ECO_THREADS := 4
ECO_LIBERTY = $(foreach lib,$(LIB_SS),$(if $(findstring _SEQ_,$(lib)),,$(lib)))
$(SC_ECO)/eco_patch.tcl: $(SC_ECO)/1_synth.v $(SC)/1_synth.v $(SC)/9_final.v flow/txf_sc/eco_cones.py
	@echo "txf_sc_eco cones"
	@$(call run_stage,$(PYTHON) flow/txf_sc/eco_cones.py --frozen $(SC)/1_synth.v --routed $(SC)/9_final.v \
	  --eco $(SC_ECO)/1_synth.v --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(ECO_LIBERTY) --work $(SC_ECO)/cones \
	  --out $@ --report $(SC_ECO)/reports/8_eco_cones.rpt,$(SC_ECO)/8_eco_cones.log)
	@head -5 $(SC_ECO)/reports/8_eco_cones.rpt

SC_ECO_ENV = $(SC_ENV) OUT=$(SC_ECO) THREADS=$(ECO_THREADS) START_DB=$(SC)/9_final.odb START_SPEF=$(SC)/9_final.spef \
  PATCH=$(SC_ECO)/eco_patch.tcl
eco_openroad = $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit

# the start that the frozen check compares with
$(SC_ECO)/0_start.odb: $(SC)/9_final.odb flow/txf_sc/eco_start.tcl flow/txf_sc/eco_names.tcl
	@mkdir -p $(SC_ECO)
	@$(call run_stage,$(SC_ECO_ENV) $(eco_openroad) flow/txf_sc/eco_start.tcl,$(SC_ECO)/0_start.log)
	@grep "nets renamed" $(SC_ECO)/0_start.log

# the patch on the frozen routed partition, then the frozen flow's final stage
$(SC_ECO)/8_route.odb: $(SC_ECO)/eco_patch.tcl $(SC)/9_final.odb $(SC)/9_final.spef flow/txf_sc/eco_late.tcl \
  flow/txf_sc/eco_names.tcl flow/txf_sc/eco_route.tcl
	@echo "txf_sc_eco 8_eco"
	@mkdir -p $(SC_ECO)/reports
	@$(call run_stage,$(SC_ECO_ENV) $(eco_openroad) flow/txf_sc/eco_late.tcl,$(SC_ECO)/8_eco.log)
	@cat $(SC_ECO)/reports/8_eco_before.rpt $(SC_ECO)/reports/8_eco_grt.rpt $(SC_ECO)/reports/8_eco.rpt | grep -v "^reused"
	@grep "Number of violations" $(SC_ECO)/8_eco.log | tail -1

# fill, checks, extraction and netlist as the frozen flow's final stage
$(SC_ECO)/9_final.odb: $(SC_ECO)/8_route.odb flow/final.tcl
	@echo "txf_sc_eco 9_final"
	@$(call run_stage,$(SC_ECO_ENV) $(eco_openroad) flow/final.tcl,$(SC_ECO)/9_final.log)
	@cat $(SC_ECO)/reports/9_final.rpt

$(SC_ECO)/9_final.gds: $(SC_ECO)/9_final.odb
	@$(call run_stage,$(KLAYOUT_PYTHON) flow/gds.py --def $(SC_ECO)/9_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --empty $(MACROS) --out $@,$(SC_ECO)/9_final_gds.log)

# views for the top, one corner a session as for the frozen partition
$(SC_ECO)/views/txf_sc.lef: $(SC_ECO)/9_final.odb flow/abstract.tcl flow/view_checks.py flow/mode_sdc.tcl $(GATE_LIB_FILES) flow/lef_pin_cutouts.py
	@echo "txf_sc_eco views"
	@$(call run_stage,$(SC_ECO_ENV) CORNER=ss $(eco_openroad) flow/abstract.tcl,$(SC_ECO)/views_ss.log)
	@$(PYTHON) flow/lef_pin_cutouts.py $(SC_ECO)/views/txf_sc.lef $(TECH_LEF)
	@$(call run_stage,$(SC_ECO_ENV) CORNER=tt $(eco_openroad) flow/abstract.tcl,$(SC_ECO)/views_tt.log)
	@$(call run_stage,$(SC_ECO_ENV) CORNER=ff $(eco_openroad) flow/abstract.tcl,$(SC_ECO)/views_ff.log)
	@for corner in ss tt ff; do $(PYTHON) flow/view_checks.py $(SC_ECO)/views/txf_sc_$$corner.lib $(SC_ECO)/views/txf_sc_$${corner}_checks.csv || { rm -f $@; exit 1; }; done
	@$(foreach mode,func shift,$(foreach corner,ss tt ff,$(call run_stage,$(SC_ECO_ENV) MODE=$(mode) CORNER=$(corner) \
	  $(call gate_lib_env,$(MACRO_LIBS),$(MACRO_LIBS),$(MACRO_LIBS)) \
	  MODE_SDC="$(addprefix constraints/txf_sc/,$(mode).sdc conditions.sdc clk_core.sdc)" \
	  $(eco_openroad) flow/mode_sdc.tcl,$(SC_ECO)/views_$(mode)_$(corner)_sdc.log);))

sc-eco: $(SC_ECO)/9_final.gds $(SC_ECO)/0_start.odb
sc-eco-views: $(SC_ECO)/views/txf_sc.lef

# the frozen top with the ECO partition's layout in its eight places
TOP_ECO := build/txf_top_eco
.PHONY: top-eco-gds
top-eco-gds: $(TOP_ECO)/9_final.gds

$(TOP_ECO)/9_final.gds: $(TOP)/9_final.odb $(SC_ECO)/9_final.gds
	@mkdir -p $(TOP_ECO)
	@$(call run_stage,$(KLAYOUT_PYTHON) flow/txf_top/gds.py --def $(TOP)/9_final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_SC_LEF) \
	  --gds $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --block $(SC_ECO)/9_final.gds --empty $(MACROS) --out $@,$(TOP_ECO)/9_final_gds.log)

# hand-off of the late change: the ECO partition with its database and views, and the frozen top's
# layout with it
ECO_HANDOFF := build/handoff/txf_sc_eco
TOP_ECO_HANDOFF := build/handoff/txf_top_eco
.PHONY: eco-handoff top-eco-handoff
eco-handoff: $(ECO_HANDOFF)/txf_sc.gds
top-eco-handoff: $(TOP_ECO_HANDOFF)/txf_top.gds

$(ECO_HANDOFF)/txf_sc.gds: $(SC_ECO)/9_final.gds $(SC_ECO)/views/txf_sc.lef
	mkdir -p $(ECO_HANDOFF)
	cp $(SC_ECO)/9_final.gds $(ECO_HANDOFF)/txf_sc.gds
	cp $(SC_ECO)/9_final.odb $(ECO_HANDOFF)/txf_sc.odb
	cp $(SC_ECO)/views/txf_sc.lef $(SC_ECO)/views/txf_sc_ss.lib $(SC_ECO)/views/txf_sc_tt.lib $(SC_ECO)/views/txf_sc_ff.lib $(ECO_HANDOFF)/
	cp $(SC_ECO)/9_final.v $(ECO_HANDOFF)/txf_sc.v
	$(foreach corner,ss tt ff,cp $(SC_ECO)/9_final.spef $(ECO_HANDOFF)/txf_sc_$(corner).spef;)
	cp $(foreach mode,func shift,$(foreach corner,ss tt ff,$(SC_ECO)/views/txf_sc_$(mode)_$(corner).sdc)) $(ECO_HANDOFF)/

$(TOP_ECO_HANDOFF)/txf_top.gds: $(TOP_ECO)/9_final.gds
	mkdir -p $(TOP_ECO_HANDOFF)
	cp $(TOP_ECO)/9_final.gds $(TOP_ECO_HANDOFF)/txf_top.gds

# sign-off of both ECO levels, the partition first, since the top's levels check reads its report
.PHONY: signoff-eco signoff-sc-eco signoff-top-eco
signoff-eco:
	$(MAKE) -k signoff-sc-eco signoff-top-eco

signoff-sc-eco:
	$(SIGNOFF) run signoff/txf_sc_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/txf_sc_eco

signoff-top-eco:
	$(SIGNOFF) run signoff/txf_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/txf_top_eco

# the project's own scripts on the ECO partition
.PHONY: eco-scripts eco-sims eco-targets
eco-scripts: eco-sims eco-targets handoff-sdc-eco

eco-sims:
	$(MAKE) -k scan-shift-sc xprop-sc-gate SIMS=build/sims_eco SIM_SC_NETLIST=$(SC_ECO)/9_final.v

eco-targets:
	$(MAKE) -k target-utilization target-slvt target-insertion TARGETS_SC_DB=$(SC_ECO)/9_final.odb \
	  TARGETS_SC_SPEF=$(SC_ECO)/9_final.spef TARGETS_SC_REPORT=$(SC_ECO)/reports/9_final.rpt

# flat timing of the frozen top with the ECO partition in every place
.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) flat-timing FLAT=build/flat_eco FLAT_SC_NETLIST=$(SC_ECO)/9_final.v FLAT_SC_SPEF=$(SC_ECO)/9_final.spef
