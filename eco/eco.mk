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
