ifndef pnr_env
include flow/flow.mk
endif

TOP := build/txf_top

# rtl, with the partition as a black box
TOP_FILES ?= $(or $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/txf_top.json"))["files"]))' 2>/dev/null),$(wildcard rtl/txf_*.sv))
TOP_BLACKBOXES := txf_sc ICGx1_ASAP7_75t_R
TOP_PERIOD := 1000

# Only the reset synchronizers need the flop with an asynchronous clear.
$(TOP)/1_synth.sum $(TOP)/1_synth.v: DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))

# constraints
TOP_SDC ?= $(firstword $(wildcard constraints/txf_top/flow.sdc) $(TOP)/local.sdc)

# partition views
TOP_SC_VIEWS ?= build/txf_sc/views
TOP_SC_VIEW_LEF = $(TOP_SC_VIEWS)/txf_sc.lef
TOP_SC_LEF = $(TOP)/txf_sc_route.lef
TOP_SC_LIB = $(TOP_SC_VIEWS)/txf_sc_$(1).lib

# strip: west block, channels and bands in um. The band holds the lane registers, stations, slices,
# broadcast and read-back stages, about 5,500 registers with the slices' multiplexers, which spilled
# into the channels and the south band at 12 um (runs/txf_top_signoff_2.rst).
TOP_WEST := 20
TOP_CHANNEL := 10
TOP_NORTH := 28
TOP_SOUTH := 4
TOP_HALO := 0.54
TOP_TAP_DISTANCE := 25

# The band's crossbar is mostly wire: at a target density of 0.55 its M2 and M4 filled and two
# rounds of global routing left 706,305 overflow, at 0.45 320,526, at 0.35 168,639, at 0.30 188,943.
TOP_DENSITY := 0.35

# drop estimate: logic of a placed partition at TT with an input activity of
# 0.2 (8 mW), the macros at the limits file's 14 mW, and its clock tree
TOP_SC_POWER_MW := 30

TOP_THREADS := 4
top_openroad = $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit

TOP_ENV = DESIGN=txf_top OUT=$(TOP) SDC=$(TOP_SDC) THREADS=$(TOP_THREADS) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_SC_LEF)" MACROS=txf_sc \
  LIB_SS="$(LIB_SS) $(call TOP_SC_LIB,ss)" LIB_TT="$(LIB_TT) $(call TOP_SC_LIB,tt)" \
  LIB_FF="$(LIB_FF) $(call TOP_SC_LIB,ff)" VT="$(VT)" CLOCK_VT=$(CLOCK_VT) DONT_USE="$(DONT_USE)" \
  PDN_TCL=flow/txf_top/pdn.tcl WEST=$(TOP_WEST) CHANNEL=$(TOP_CHANNEL) NORTH=$(TOP_NORTH) \
  SOUTH=$(TOP_SOUTH) HALO=$(TOP_HALO) TAP_DISTANCE=$(TOP_TAP_DISTANCE) DENSITY=$(TOP_DENSITY)

.PHONY: top-synth top-floorplan top-pdn top-scan top-gpl top-place top-report top-ir top-grt top-clean

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-gpl: $(TOP)/5_1_gpl.odb
top-place: $(TOP)/5_2_place.odb $(TOP)/5_2_place.png
top-report: $(TOP)/reports/5_2_place_timing.rpt
top-ir: $(TOP)/reports/5_2_place_ir.rpt
top-grt: $(TOP)/6_grt.odb

top-clean:
	rm -rf $(TOP)/*.odb $(TOP)/*.v $(TOP)/*.sum $(TOP)/*.log $(TOP)/reports $(TOP)/runtimes.txt

$(TOP)/1_synth.sum: FORCE
	@$(call stage_sum,flow/synth.tcl $(TOP_FILES),$(TOP_FILES) $(TOP_BLACKBOXES) $(TOP_PERIOD) $(VT) $(DONT_USE) KEEP_REGISTERS=1)

$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	@echo "$(notdir $@)"
	@$(call run_stage,$(call synth_env,txf_top,$(TOP_FILES),$(TOP_BLACKBOXES),$(TOP_PERIOD)) OUT=$(TOP) KEEP_REGISTERS=1 $(YOSYS) -c flow/synth.tcl,$(TOP)/1_synth.log)
	@grep -A3 "Chip area" $(TOP)/reports/1_synth_stat.rpt; cat $(TOP)/reports/1_synth_vt.rpt

# The global router counts less than half the M6 tracks over a block whose LEF obstructs M5, the
# layer under it (runs/txf_top_grt_2.rst). The top reads the partition without its M5 obstructions,
# and its routing stage obstructs M5 over each partition instead, which the router counts exactly.
$(TOP_SC_LEF): $(TOP_SC_VIEW_LEF) flow/txf_top/partition_view.py
	@mkdir -p $(@D)
	$(PYTHON) flow/txf_top/partition_view.py $< $@ M5

$(TOP)/2_floorplan.sum: $(TOP)/1_synth.sum $(TOP_SDC) flow/port_reference.tcl $(TOP_SC_LEF) FORCE
	@$(call stage_sum,$< $(TOP_SDC) $(wildcard constraints/txf_top/*.sdc) flow/port_reference.tcl $(TOP_SC_LEF) flow/setup.tcl flow/txf_top/partitions.tcl flow/txf_top/floorplan.tcl,$(TOP_ENV))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum $(TOP)/1_synth.v
	@echo "$(notdir $@)"
	@$(call run_stage,$(TOP_ENV) $(top_openroad) flow/txf_top/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_pdn.sum: $(TOP)/2_floorplan.sum FORCE
	@$(call stage_sum,$< flow/pdn.tcl flow/txf_top/pdn.tcl flow/txf_top/partitions.tcl,$(TOP_ENV))

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.sum $(TOP)/2_floorplan.odb
	@echo "$(notdir $@)"
	@$(call run_stage,$(TOP_ENV) $(top_openroad) flow/pdn.tcl,$(TOP)/3_pdn.log)

$(TOP)/4_scan.sum: $(TOP)/3_pdn.sum FORCE
	@$(call stage_sum,$< flow/scan.tcl,$(TOP_ENV))

$(TOP)/4_scan.odb: $(TOP)/4_scan.sum $(TOP)/3_pdn.odb
	@echo "$(notdir $@)"
	@$(call run_stage,$(TOP_ENV) $(top_openroad) flow/scan.tcl,$(TOP)/4_scan.log)

$(TOP)/5_1_gpl.sum: $(TOP)/4_scan.sum FORCE
	@$(call stage_sum,$< flow/txf_top/global_place.tcl,$(TOP_ENV))

$(TOP)/5_1_gpl.odb: $(TOP)/5_1_gpl.sum $(TOP)/4_scan.odb
	@echo "$(notdir $@)"
	@$(call run_stage,$(TOP_ENV) $(top_openroad) flow/txf_top/global_place.tcl,$(TOP)/5_1_gpl.log)

$(TOP)/5_2_place.sum: $(TOP)/5_1_gpl.sum FORCE
	@$(call stage_sum,$< flow/txf_top/place.tcl flow/txf_top/stitch.tcl,$(TOP_ENV))

$(TOP)/5_2_place.odb: $(TOP)/5_2_place.sum $(TOP)/5_1_gpl.odb
	@echo "$(notdir $@)"
	@$(call run_stage,$(TOP_ENV) $(top_openroad) flow/txf_top/place.tcl,$(TOP)/5_2_place.log)

# picture of a stage: the cells of the top by unit and the clock wires above the leaves, listed
# from the database and drawn by KLayout, which needs a Qt platform for its fonts
top_picture = $(call run_stage,$(TOP_ENV) IMAGE_DB=$(1).odb IMAGE_BOXES=$(1)_image.txt $(top_openroad) flow/txf_top/image.tcl \
  && QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd boxes=$(TOP)/$(1)_image.txt -rd path=$(TOP)/$(1).png \
  -r flow/txf_top/palette.py,$(TOP)/$(1)_image.log)

$(TOP)/5_2_place.png: $(TOP)/5_2_place.odb flow/txf_top/image.tcl flow/txf_top/palette.py
	@$(call top_picture,5_2_place)

# broadcast copies, band, channels and south band of the placed strip
.PHONY: top-floorplan-check
top-floorplan-check: $(TOP)/5_2_place.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $< flow/top.mk | tee $(TOP)/reports/5_2_place_floorplan.rpt

$(TOP)/reports/5_2_place_timing.rpt: $(TOP)/5_2_place.odb flow/txf_top/report.tcl
	@echo "$(notdir $@)"
	@$(call run_stage,$(TOP_ENV) REPORT_STAGE=5_2_place $(top_openroad) flow/txf_top/report.tcl,$(TOP)/5_3_report.log)

$(TOP)/reports/5_2_place_ir.rpt: $(TOP)/5_2_place.odb flow/txf_top/ir.tcl
	@echo "$(notdir $@)"
	@$(call run_stage,$(TOP_ENV) CORNER=tt SC_POWER_MW=$(TOP_SC_POWER_MW) $(top_openroad) flow/txf_top/ir.tcl,$(TOP)/5_4_ir.log)
	@grep -E "^Net|Worstcase IR|Percentage" $(TOP)/5_4_ir.log | tee -a $@

$(TOP)/6_grt.sum: $(TOP)/5_2_place.sum FORCE
	@$(call stage_sum,$< flow/txf_top/global_route.tcl flow/txf_top/report.tcl,$(TOP_ENV))

$(TOP)/6_grt.odb: $(TOP)/6_grt.sum $(TOP)/5_2_place.odb
	@echo "$(notdir $@)"
	@$(call run_stage,$(TOP_ENV) $(top_openroad) flow/txf_top/global_route.tcl,$(TOP)/6_grt.log)
	@$(call run_stage,$(TOP_ENV) REPORT_STAGE=6_grt $(top_openroad) flow/txf_top/report.tcl,$(TOP)/6_grt_report.log)

# clock tree, routing and final
.PHONY: top-cts top-grt8 top-route top-eco top-post top-slew top-final top-gds
top-cts: $(TOP)/7_cts.odb
top-grt8: $(TOP)/8_grt.odb
top-route: $(TOP)/8_route.odb
top-eco: $(TOP)/8_eco.odb
top-post: $(TOP)/8_post.odb
top-slew: $(TOP)/8_slew.odb
top-final: $(TOP)/9_final.gds $(TOP)/9_final.png

# The taps are set from the partition's views and its own routed report of clock arrival.
TOP_SC_REPORT ?= build/txf_sc/reports/9_final.rpt

$(TOP)/7_cts.sum: $(TOP)/5_2_place.sum FORCE
	@$(call stage_sum,$< flow/corners.tcl flow/txf_top/stage_report.tcl flow/txf_top/partitions.tcl \
	  flow/txf_top/taps.tcl flow/txf_top/cts.tcl $(TOP_SC_REPORT),$(TOP_ENV) SC_REPORT=$(TOP_SC_REPORT))

$(TOP)/7_cts.odb: $(TOP)/7_cts.sum $(TOP)/5_2_place.odb
	@echo "txf_top 7_cts"
	@$(call run_stage,$(TOP_ENV) SC_REPORT=$(TOP_SC_REPORT) $(top_openroad) flow/txf_top/cts.tcl,$(TOP)/7_cts.log)
	@cat $(TOP)/reports/7_cts.rpt $(TOP)/reports/7_cts_taps.rpt

# Global routing is judged on its own before the detailed router, which is most of the top's run
# time and gets a thread for every core. The clock nets with no register or partition pin among
# their loads (the trunk, the partition tree but for its eight tap nets, and the local trees above
# their leaves; the global router calls them non-leaf) keep to M6 and M7, at 11.9 and 12.5 ohm/um
# against 20.3 on M4 (the platform's layer values). On M4 to M7 the trunk and tree ran on M4
# and the partition pins read 430.6 to 446.6 ps at SS on global-route parasitics; on M6 and M7,
# from the same tree stage, 390.3 to 404.7 ps (runs/txf_top_grt_10.rst). The leaf nets keep the
# signal layers.
TOP_CLOCK_LAYERS := M6-M7
TOP_ROUTE_THREADS := 15

$(TOP)/8_grt.sum: $(TOP)/7_cts.sum FORCE
	@$(call stage_sum,$< flow/txf_top/stage_report.tcl flow/txf_top/partitions.tcl flow/txf_top/grt.tcl flow/txf_top/report.tcl,$(TOP_ENV) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS))

$(TOP)/8_grt.odb: $(TOP)/8_grt.sum $(TOP)/7_cts.odb
	@echo "txf_top 8_grt"
	@$(call run_stage,$(TOP_ENV) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) $(top_openroad) flow/txf_top/grt.tcl,$(TOP)/8_grt.log)
	@cat $(TOP)/reports/8_grt.rpt
	@grep -E "Total .*Overflow" $(TOP)/8_grt.log | tail -1
	@$(call run_stage,$(TOP_ENV) REPORT_STAGE=8_grt $(top_openroad) flow/txf_top/report.tcl,$(TOP)/8_grt_report.log)
	@head -3 $(TOP)/reports/8_grt_hops.rpt; cat $(TOP)/reports/8_grt_north_edge.rpt

$(TOP)/8_route.sum: $(TOP)/8_grt.sum FORCE
	@$(call stage_sum,$< flow/txf_top/partitions.tcl flow/txf_top/route.tcl,$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS))

$(TOP)/8_route.odb: $(TOP)/8_route.sum $(TOP)/8_grt.odb
	@echo "txf_top 8_route"
	@$(call run_stage,$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/txf_top/route.tcl,$(TOP)/8_route.log)
	@grep "Number of violations" $(TOP)/8_route.log | tail -1

# repair on the routed top's own extraction, a second slew pass on a global route, and every net
# routed again
$(TOP)/8_eco.sum: $(TOP)/8_route.sum FORCE
	@$(call stage_sum,$< flow/txf_top/eco.tcl flow/txf_top/eco_repair.tcl flow/txf_top/hold_delay.tcl flow/txf_top/eco_taps.tcl flow/txf_top/taps.tcl flow/txf_top/eco_slew.tcl flow/txf_top/eco_slew_grt.tcl flow/txf_top/eco_route.tcl flow/txf_top/stage_report.tcl flow/txf_top/partitions.tcl $(TOP_SC_REPORT),$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) SC_REPORT=$(TOP_SC_REPORT))

$(TOP)/8_eco.odb: $(TOP)/8_eco.sum $(TOP)/8_route.odb
	@echo "txf_top 8_eco"
	@$(call run_stage,$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/txf_top/eco.tcl,$(TOP)/8_eco.log)
	@cat $(TOP)/reports/8_eco_before.rpt $(TOP)/reports/8_eco_swap.rpt
	@$(call run_stage,$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) SC_REPORT=$(TOP_SC_REPORT) $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/txf_top/eco_repair.tcl,$(TOP)/8_eco_repair.log)
	@cat $(TOP)/reports/8_repair_before.rpt $(TOP)/reports/8_eco_taps.rpt $(TOP)/reports/8_eco.rpt
	@$(call run_stage,$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/txf_top/eco_slew_grt.tcl,$(TOP)/8_eco_slew_grt.log)
	@tail -2 $(TOP)/reports/8_eco.rpt
	@$(call run_stage,$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/txf_top/eco_route.tcl,$(TOP)/8_eco_route.log)
	@grep "Number of violations" $(TOP)/8_eco_route.log | tail -1

# threshold swaps on the extraction of the repaired and routed top, with no new wire
$(TOP)/8_post.sum: $(TOP)/8_eco.sum FORCE
	@$(call stage_sum,$< flow/txf_top/post_swap.tcl flow/txf_top/stage_report.tcl,$(TOP_ENV))

$(TOP)/8_post.odb: $(TOP)/8_post.sum $(TOP)/8_eco.odb
	@echo "txf_top 8_post"
	@$(call run_stage,$(TOP_ENV) $(top_openroad) flow/txf_top/post_swap.tcl,$(TOP)/8_post.log)
	@cat $(TOP)/reports/8_post_before.rpt $(TOP)/reports/8_post.rpt
	@grep "post swap" $(TOP)/8_post.log

# the tap chains set again to the tap-skew target's limits (scripts/targets.mk) and a last slew
# pass on the swapped top's extraction, with only the touched nets routed again
top_slew_env = $(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) SC_REPORT=$(TOP_SC_REPORT) \
  TAP_ROOT_LIMIT=$(TAP_ROOT_LIMIT) TAP_LIMIT=$(TAP_LIMIT) TAP_PORT_LIMIT=$(TAP_PORT_LIMIT)
$(TOP)/8_slew.sum: $(TOP)/8_post.sum FORCE
	@$(call stage_sum,$< flow/txf_top/slew_route.tcl flow/txf_top/slew_taps.tcl flow/txf_top/taps.tcl flow/txf_top/hold_delay.tcl flow/txf_top/eco_slew.tcl flow/txf_top/stage_report.tcl flow/txf_top/partitions.tcl $(TOP_SC_REPORT),$(top_slew_env))

$(TOP)/8_slew.odb: $(TOP)/8_slew.sum $(TOP)/8_post.odb
	@echo "txf_top 8_slew"
	@$(call run_stage,$(top_slew_env) $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/txf_top/slew_route.tcl,$(TOP)/8_slew.log)
	@cat $(TOP)/reports/8_slew_before.rpt $(TOP)/reports/8_slew_taps.rpt $(TOP)/reports/8_slew_repair.rpt $(TOP)/reports/8_slew.rpt $(TOP)/reports/8_slew_after_ss.rpt
	@grep "Number of violations" $(TOP)/8_slew.log | tail -1

$(TOP)/9_final.sum: $(TOP)/8_slew.sum FORCE
	@$(call stage_sum,$< flow/txf_top/final.tcl flow/case_nets.tcl flow/txf_top/stage_report.tcl flow/txf_top/partitions.tcl flow/txf_top/gds.py $(SC)/9_final.sum,$(TOP_ENV) SC_VIEW_LEF=$(TOP_SC_VIEW_LEF))

$(TOP)/9_final.odb: $(TOP)/9_final.sum $(TOP)/8_slew.odb
	@echo "txf_top 9_final"
	@$(call run_stage,$(TOP_ENV) SC_VIEW_LEF=$(TOP_SC_VIEW_LEF) $(top_openroad) flow/txf_top/final.tcl,$(TOP)/9_final.log)
	@cat $(TOP)/reports/9_final.rpt

# the partition's own layout goes in whole, in place of its abstract
$(TOP)/9_final.gds: $(TOP)/9_final.odb $(SC)/9_final.gds
	@$(call run_stage,$(KLAYOUT_PYTHON) flow/txf_top/gds.py --def $(TOP)/9_final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_SC_LEF) \
	  --gds $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --block $(SC)/9_final.gds --empty $(MACROS) --out $@,$(TOP)/9_final_gds.log)

$(TOP)/9_final.png: $(TOP)/9_final.odb flow/txf_top/image.tcl flow/txf_top/palette.py
	@$(call top_picture,9_final)

# views of the routed top for chip integration, one corner a session
TOP_MODE_SDC = $(addprefix constraints/txf_top/,$(1).sdc conditions.sdc clk_core.sdc clk_apb.sdc crossings.sdc \
  partition_views.sdc)

$(TOP)/views/txf_top.lef: $(TOP)/9_final.odb flow/abstract.tcl flow/view_checks.py flow/mode_sdc.tcl $(GATE_LIB_FILES) flow/lef_pin_cutouts.py
	@echo "txf_top views"
	@$(call run_stage,$(TOP_ENV) CORNER=ss $(top_openroad) flow/abstract.tcl,$(TOP)/views_ss.log)
	@$(PYTHON) flow/lef_pin_cutouts.py $(TOP)/views/txf_top.lef $(TECH_LEF)
	@$(call run_stage,$(TOP_ENV) CORNER=tt $(top_openroad) flow/abstract.tcl,$(TOP)/views_tt.log)
	@$(call run_stage,$(TOP_ENV) CORNER=ff $(top_openroad) flow/abstract.tcl,$(TOP)/views_ff.log)
	@for corner in ss tt ff; do $(PYTHON) flow/view_checks.py $(TOP)/views/txf_top_$$corner.lib $(TOP)/views/txf_top_$${corner}_checks.csv || { rm -f $@; exit 1; }; done
	@$(foreach mode,func shift,$(foreach corner,ss tt ff,$(call run_stage,$(TOP_ENV) MODE=$(mode) CORNER=$(corner) \
	  $(call gate_lib_env,$(call TOP_SC_LIB,ss),$(call TOP_SC_LIB,tt),$(call TOP_SC_LIB,ff)) \
	  MODE_SDC="$(call TOP_MODE_SDC,$(mode))" $(top_openroad) flow/mode_sdc.tcl,$(TOP)/views_$(mode)_$(corner)_sdc.log);))

# hand-off: layout with the partitions in it, views, netlists, parasitics and constraints
TOP_HANDOFF := build/handoff/txf_top
.PHONY: top-views top-handoff handoff
top-views: $(TOP)/views/txf_top.lef
top-handoff: $(TOP_HANDOFF)/txf_top.gds
handoff: sc-handoff top-handoff

$(TOP_HANDOFF)/txf_top.gds: $(TOP)/9_final.gds $(TOP)/views/txf_top.lef $(SC)/views/txf_sc.lef flow/port_budgets.py constraints/txf_sc/clk_core.sdc
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP)/9_final.gds $(TOP_HANDOFF)/txf_top.gds
	cp $(TOP)/views/txf_top.lef $(TOP)/views/txf_top_ss.lib $(TOP)/views/txf_top_tt.lib $(TOP)/views/txf_top_ff.lib $(TOP_HANDOFF)/
	cp $(TOP)/9_final.v $(TOP_HANDOFF)/txf_top.v
	$(foreach corner,ss tt ff,cp $(TOP)/9_final.spef $(TOP_HANDOFF)/txf_top_$(corner).spef;)
	cp $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TOP)/views/txf_top_$(mode)_$(corner).sdc)) $(TOP_HANDOFF)/
	$(PYTHON) flow/port_budgets.py --lef $(SC)/views/txf_sc.lef --def $(TOP)/9_final.def \
	  --sdc constraints/txf_sc/clk_core.sdc --macro txf_sc --clock clk_core --out $(TOP_HANDOFF)/txf_sc_port_budgets.csv

# track use across the middle of the strip, by layer of the global route's guides
.PHONY: top-route-report
top-route-report: $(TOP)/reports/8_grt_tracks.rpt

$(TOP)/reports/8_grt_tracks.rpt: $(TOP)/8_grt.odb flow/txf_top/report.tcl
	@$(call run_stage,$(TOP_ENV) REPORT_STAGE=8_grt $(top_openroad) flow/txf_top/report.tcl,$(TOP)/8_grt_report.log)
	@cat $@
