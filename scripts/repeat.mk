# Repeatability: a stage of the partition or the top is run a second time from the build's own
# input database into build/repeat/LEVEL/STAGE, at the stage's pinned thread count, and what it
# writes is compared with the build's outputs (databases as DEF text, netlists, parasitics and
# reports). REPEAT_VARY=1 renames one cell of the input first, so that the check is seen to fail.
#
#   make repeat-top STAGE=6_grt      make repeat-sc STAGE=8_route      make repeat-top-all

REPEAT := build/repeat
REPEAT_VARY ?= 0

# the files that a stage reads from its own folder
repeat_inputs_sc_1_synth :=
repeat_inputs_top_1_synth :=
repeat_inputs_sc_2_floorplan := 1_synth.v
repeat_inputs_sc_3_pdn := 2_floorplan.odb
repeat_inputs_sc_4_scan := 3_pdn.odb
repeat_inputs_sc_5_1_gpl := 4_scan.odb
repeat_inputs_sc_5_2_place := 5_1_gpl.odb
repeat_inputs_sc_7_cts := 5_2_place.odb
repeat_inputs_sc_8_route := 7_cts.odb
repeat_inputs_sc_9_final := 8_route.odb
repeat_inputs_top_2_floorplan := 1_synth.v txf_sc_route.lef
repeat_inputs_top_3_pdn := 2_floorplan.odb txf_sc_route.lef
repeat_inputs_top_4_scan := 3_pdn.odb txf_sc_route.lef
repeat_inputs_top_5_1_gpl := 4_scan.odb txf_sc_route.lef
repeat_inputs_top_5_2_place := 5_1_gpl.odb txf_sc_route.lef
repeat_inputs_top_6_grt := 5_2_place.odb txf_sc_route.lef
repeat_inputs_top_7_cts := 5_2_place.odb txf_sc_route.lef
repeat_inputs_top_8_grt := 7_cts.odb txf_sc_route.lef
repeat_inputs_top_8_route := 8_grt.odb txf_sc_route.lef
repeat_inputs_top_8_eco := 8_route.odb txf_sc_route.lef
repeat_inputs_top_8_post := 8_eco.odb txf_sc_route.lef
repeat_inputs_top_8_slew := 8_post.odb 8_post_before.spef txf_sc_route.lef
repeat_inputs_top_9_final := 8_slew.odb txf_sc_route.lef

REPEAT_TOP_STAGES := 7_cts 8_grt 8_route 8_eco 8_post 8_slew 9_final

# level, stage, build folder, make variable of the folder
define repeat_stage
	@test -n "$(2)" || { echo "repeat: no STAGE given"; exit 2; }
	@test "$(origin repeat_inputs_$(1)_$(2))" = file || { echo "repeat: $(1) has no stage $(2)"; exit 2; }
	rm -rf $(REPEAT)/$(1)/$(2)
	mkdir -p $(REPEAT)/$(1)/$(2)
	$(if $(repeat_inputs_$(1)_$(2)),cp $(addprefix $(3)/,$(repeat_inputs_$(1)_$(2))) $(REPEAT)/$(1)/$(2)/)
	$(if $(filter 1,$(REPEAT_VARY)),$(PYTHON) scripts/repeat/vary.py $(REPEAT)/$(1)/$(2) $(firstword $(repeat_inputs_$(1)_$(2))))
	$(MAKE) --no-print-directory $(4)=$(REPEAT)/$(1)/$(2) -o $(REPEAT)/$(1)/$(2)/$(2).sum \
	  $(addprefix -o $(REPEAT)/$(1)/$(2)/,$(repeat_inputs_$(1)_$(2))) $(REPEAT)/$(1)/$(2)/$(2).$(if $(filter 1_synth,$(2)),v,odb)
	$(PYTHON) scripts/repeat/compare.py --build $(3) --repeat $(REPEAT)/$(1)/$(2) --stage $(2) \
	  --skip $(repeat_inputs_$(1)_$(2)) --openroad $(OPENROAD) | tee $(REPEAT)/$(1)/$(2)/compare.rpt; \
	  exit $${PIPESTATUS[0]}
endef

.PHONY: repeat-sc repeat-top repeat-top-all
repeat-sc:
	$(call repeat_stage,sc,$(STAGE),$(SC),SC)

repeat-top:
	$(call repeat_stage,top,$(STAGE),$(TOP),TOP)

repeat-top-all:
	status=0; for stage in $(REPEAT_TOP_STAGES); do \
	  $(MAKE) --no-print-directory repeat-top STAGE=$$stage || status=1; done; exit $$status
