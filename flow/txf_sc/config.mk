SC := build/txf_sc

# synthesis
SC_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/txf_sc.json"))["files"]))')
SC_BLACKBOXES := fakeregfile_128x64 fakeram7_64x28 ICGx1_ASAP7_75t_R
SC_PERIOD := 1000
SC_SDC := constraints/txf_sc/flow.sdc

# floorplan: the routed partition's cells, taps and macros take 53% of its core (the specification's
# outline). The scan netlist reads about 9.5% less area than the routed partition (runs/txf_sc_route_1.rst
# to runs/txf_sc_signoff_5.rst: 53% of the scan netlist routed at 58.8%), so the core is sized at 48%
# of the scan netlist, and placement reads about 49%. 74 um tall, the width follows.
SC_UTILIZATION := 48
SC_DIE_HEIGHT := 74.0
SC_CHANNEL := 11.9
SC_HALO := 1.0
SC_TAP_DISTANCE := 25
SC_FLOORPLAN = UTILIZATION=$(SC_UTILIZATION) DIE_HEIGHT=$(SC_DIE_HEIGHT) CHANNEL=$(SC_CHANNEL) HALO=$(SC_HALO) \
  TAP_DISTANCE=$(SC_TAP_DISTANCE) FLOORPLAN_TCL=flow/txf_sc/floorplan.tcl

# power grid: the drop grows with the square of the distance between the via-stack rows, where the
# top feeds the M5 straps. Eight rows 10.3 um apart dropped 1.25% at the parameter macros of the
# 74 um outline against 0.8% (runs/txf_sc_signoff_6.rst); eleven rows are 7.2 um apart.
SC_PDN = PDN_TCL=flow/txf_sc/pdn.tcl STRAP_PITCH=2.16 STACKS_PER_RAIL=400

# placement and scan
SC_PLACE = DENSITY=0.62 SCAN_CHAINS=2 FENCES_TCL=flow/txf_sc/fences.tcl \
  SPARE_GROUPS="marker_insert=u_marker_insert.* read_address=u_interleaver.*read_*" \
  IMAGE_RESOLUTION=0.18

SC_ENV = $(call pnr_env,txf_sc,$(SC_SDC)) $(SC_FLOORPLAN) $(SC_PDN) $(SC_PLACE) OUT=$(SC)

sc-synth: $(SC)/1_synth.v
sc-floorplan: $(SC)/2_floorplan.odb
sc-pdn: $(SC)/3_pdn.odb
sc-scan: $(SC)/4_scan.odb
sc-place: $(SC)/5_2_place.odb
sc-cts: $(SC)/7_cts.odb
sc-route: $(SC)/8_route.odb
sc-final: $(SC)/9_final.gds $(SC)/9_final.png
sc-views sc-abstract: $(SC)/views/txf_sc.lef

# the CI target: synthesis to global placement, with its checks
sc-gpl: $(SC)/5_1_gpl.odb

sc-clean:
	rm -rf $(SC)

$(SC)/1_synth.sum: FORCE
	@$(call stage_sum,flow/synth.tcl $(SC_FILES),$(SC_FILES) $(SC_BLACKBOXES) $(SC_PERIOD) $(VT) $(DONT_USE))

$(SC)/1_synth.v: $(SC)/1_synth.sum
	@echo "txf_sc 1_synth"
	@$(call run_stage,$(call synth_env,txf_sc,$(SC_FILES),$(SC_BLACKBOXES),$(SC_PERIOD)) OUT=$(SC) \
	  $(YOSYS) -c flow/synth.tcl,$(SC)/1_synth.log)
	@cat $(SC)/reports/1_synth_vt.rpt

$(SC)/2_floorplan.sum: $(SC)/1_synth.sum FORCE
	@$(call stage_sum,$< flow/setup.tcl flow/floorplan.tcl flow/txf_sc/floorplan.tcl \
	  $(wildcard constraints/txf_sc/*.sdc),$(call pnr_env,txf_sc,$(SC_SDC)) $(SC_FLOORPLAN))

$(SC)/2_floorplan.odb: $(SC)/2_floorplan.sum $(SC)/1_synth.v
	@echo "txf_sc 2_floorplan"
	@$(call run_stage,$(SC_ENV) $(openroad_stage) flow/floorplan.tcl,$(SC)/2_floorplan.log)
	@cat $(SC)/reports/2_floorplan_area.rpt

$(SC)/3_pdn.sum: $(SC)/2_floorplan.sum FORCE
	@$(call stage_sum,$< flow/pdn.tcl flow/txf_sc/pdn.tcl,$(SC_PDN))

$(SC)/3_pdn.odb: $(SC)/3_pdn.sum $(SC)/2_floorplan.odb
	@echo "txf_sc 3_pdn"
	@$(call run_stage,$(SC_ENV) $(openroad_stage) flow/pdn.tcl,$(SC)/3_pdn.log)
	@cat $(SC)/reports/3_pdn_pins.rpt

$(SC)/4_scan.sum: $(SC)/3_pdn.sum FORCE
	@$(call stage_sum,$< flow/scan.tcl,)

$(SC)/4_scan.odb: $(SC)/4_scan.sum $(SC)/3_pdn.odb
	@echo "txf_sc 4_scan"
	@$(call run_stage,$(SC_ENV) $(openroad_stage) flow/scan.tcl,$(SC)/4_scan.log)

$(SC)/5_1_gpl.sum: $(SC)/4_scan.sum FORCE
	@$(call stage_sum,$< flow/global_place.tcl flow/stitch.tcl flow/txf_sc/fences.tcl,$(SC_PLACE))

$(SC)/5_1_gpl.odb: $(SC)/5_1_gpl.sum $(SC)/4_scan.odb
	@echo "txf_sc 5_1_gpl"
	@$(call run_stage,$(SC_ENV) $(openroad_stage) flow/global_place.tcl,$(SC)/5_1_gpl.log)

$(SC)/5_2_place.sum: $(SC)/5_1_gpl.sum FORCE
	@$(call stage_sum,$< flow/place.tcl flow/fence_cells.tcl flow/image.tcl,$(SC_PLACE))

$(SC)/5_2_place.odb: $(SC)/5_2_place.sum $(SC)/5_1_gpl.odb
	@echo "txf_sc 5_2_place"
	@$(call run_stage,$(SC_ENV) $(openroad_stage) flow/place.tcl,$(SC)/5_2_place.log)
	@$(call run_stage,$(SC_ENV) IMAGE_DB=5_2_place.odb IMAGE=5_2_place.png QT_QPA_PLATFORM=offscreen \
	  $(openroad_stage) flow/image.tcl,$(SC)/5_2_place_image.log)
	@head -4 $(SC)/reports/5_2_place.rpt

$(SC)/7_cts.sum: $(SC)/5_2_place.sum FORCE
	@$(call stage_sum,$< flow/corners.tcl flow/fence_cells.tcl flow/cts.tcl flow/stage_report.tcl,)

$(SC)/7_cts.odb: $(SC)/7_cts.sum $(SC)/5_2_place.odb
	@echo "txf_sc 7_cts"
	@$(call run_stage,$(SC_ENV) $(openroad_stage) flow/cts.tcl,$(SC)/7_cts.log)
	@cat $(SC)/reports/7_cts.rpt

$(SC)/8_route.sum: $(SC)/7_cts.sum FORCE
	@$(call stage_sum,$< flow/route.tcl,)

$(SC)/8_route.odb: $(SC)/8_route.sum $(SC)/7_cts.odb
	@echo "txf_sc 8_route"
	@$(call run_stage,$(SC_ENV) $(openroad_stage) flow/route.tcl,$(SC)/8_route.log)
	@cat $(SC)/reports/8_grt.rpt
	@grep -E "GRT-0101|Total .*Overflow" -A0 $(SC)/8_route.log | tail -2; grep "Number of violations" $(SC)/8_route.log | tail -1

$(SC)/9_final.sum: $(SC)/8_route.sum FORCE
	@$(call stage_sum,$< flow/final.tcl flow/case_nets.tcl flow/gds.py,)

$(SC)/9_final.odb: $(SC)/9_final.sum $(SC)/8_route.odb
	@echo "txf_sc 9_final"
	@$(call run_stage,$(SC_ENV) $(openroad_stage) flow/final.tcl,$(SC)/9_final.log)
	@cat $(SC)/reports/9_final.rpt

# the regfiles and parameter macros have no layout in the kit and stay empty cells
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(SC)/9_final.gds: $(SC)/9_final.odb
	@$(call run_stage,$(KLAYOUT_PYTHON) flow/gds.py --def $(SC)/9_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --empty $(MACROS) --out $@,$(SC)/9_final_gds.log)

# the routed picture is drawn a little coarser than the placed one, to stay under 300 KB
$(SC)/9_final.png: $(SC)/9_final.odb
	@$(call run_stage,$(SC_ENV) IMAGE_DB=9_final.odb IMAGE=9_final.png IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  $(openroad_stage) flow/image.tcl,$(SC)/9_final_image.log)

# views for the top from the routed block, one corner a session, or every view gets the slow
# corner's clock-to-output
$(SC)/views/txf_sc.lef: $(SC)/9_final.odb flow/abstract.tcl flow/view_checks.py flow/mode_sdc.tcl $(GATE_LIB_FILES) flow/lef_pin_cutouts.py
	@echo "txf_sc views"
	@$(call run_stage,$(SC_ENV) CORNER=ss $(openroad_stage) flow/abstract.tcl,$(SC)/views_ss.log)
	@$(PYTHON) flow/lef_pin_cutouts.py $(SC)/views/txf_sc.lef $(TECH_LEF)
	@$(call run_stage,$(SC_ENV) CORNER=tt $(openroad_stage) flow/abstract.tcl,$(SC)/views_tt.log)
	@$(call run_stage,$(SC_ENV) CORNER=ff $(openroad_stage) flow/abstract.tcl,$(SC)/views_ff.log)
	@for corner in ss tt ff; do $(PYTHON) flow/view_checks.py $(SC)/views/txf_sc_$$corner.lib $(SC)/views/txf_sc_$${corner}_checks.csv || { rm -f $@; exit 1; }; done
	@$(foreach mode,func shift,$(foreach corner,ss tt ff,$(call run_stage,$(SC_ENV) MODE=$(mode) CORNER=$(corner) \
	  $(call gate_lib_env,$(MACRO_LIBS),$(MACRO_LIBS),$(MACRO_LIBS)) \
	  MODE_SDC="$(addprefix constraints/txf_sc/,$(mode).sdc conditions.sdc clk_core.sdc)" \
	  $(openroad_stage) flow/mode_sdc.tcl,$(SC)/views_$(mode)_$(corner)_sdc.log);))

# hand-off: layout, views, netlist, parasitics and constraints of the routed block
HANDOFF := build/handoff/txf_sc
sc-handoff: $(HANDOFF)/txf_sc.gds

$(HANDOFF)/txf_sc.gds: $(SC)/9_final.gds $(SC)/views/txf_sc.lef
	mkdir -p $(HANDOFF)
	cp $(SC)/9_final.gds $(HANDOFF)/txf_sc.gds
	cp $(SC)/views/txf_sc.lef $(SC)/views/txf_sc_ss.lib $(SC)/views/txf_sc_tt.lib $(SC)/views/txf_sc_ff.lib $(HANDOFF)/
	cp $(SC)/9_final.v $(HANDOFF)/txf_sc.v
	$(foreach corner,ss tt ff,cp $(SC)/9_final.spef $(HANDOFF)/txf_sc_$(corner).spef;)
	cp $(foreach mode,func shift,$(foreach corner,ss tt ff,$(SC)/views/txf_sc_$(mode)_$(corner).sdc)) $(HANDOFF)/
