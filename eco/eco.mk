# Revision 1 as a functional ECO on the base's final routed database. The base stays as it is: its
# RTL, scripts and checkpoints are read here and never made, so no target below starts the base flow.
ECO_NAME    := vmu_chip_eco1
ECO_OUT     := build/$(ECO_NAME)
ECO_SRC     := $(ECO_OUT)/src
ECO_JSON    := eco/design.json
ECO_BASE    ?= $(FLOW_DIR)
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_COPIES  := $(sort $(wildcard rtl/*.sv tb/* tests/cases/*.hex tests/cases/*/*))
ECO_OPENROAD := FLOW_DIR=$(ECO_OUT) $(ROUTE_OPENROAD)

.PHONY: eco1 eco-src eco-synth eco-cones eco-functional eco-extract eco-repair eco-shift eco-final eco-gds eco-views eco-scan-sim eco-check-floorplan \
  eco-reset-sim eco-pad-em eco-clock-tree signoff-eco1
eco-src: $(ECO_OUT)/src.sha256
eco-synth: $(ECO_OUT)/1_synth.v $(ECO_OUT)/1_synth_names.rpt
eco-cones: $(ECO_OUT)/7_1_cones.tcl
eco-functional: $(ECO_OUT)/7_2_functional.odb
eco-extract: $(ECO_OUT)/7_2_functional_slow.spef
eco-repair: $(ECO_OUT)/7_3_repair.odb
eco-shift: $(ECO_OUT)/6_1_fill.odb
eco-final: $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final_new_paths.rpt
eco-gds: $(ECO_OUT)/6_final.gds
eco-views: $(ECO_OUT)/6_views.done
eco1: eco-final eco-gds

# Like stage, in the ECO's folder. The fourth argument names files of the base build, which are
# hashed but are no prerequisites, so that make never tries to build them here.
define eco_stage
$(ECO_OUT)/$(1).digest: $(2) FORCE
	@mkdir -p $(ECO_OUT)
	@for file in $(4); do test -f $$$$file || { echo "$(1): $$$$file is missing (copy the base build into $(ECO_BASE))"; exit 1; }; done
	@{ sha256sum $(2) $(4) | cut -c1-64; echo '$$(subst $(ECO_OUT)/,,$$(subst $(ECO_BASE)/,,$$(foreach v,$(3),$$(v)=$$($$(v)))))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# patched copy of the sources; the bench's case data is copied too, so that a bench patch may touch it
$(eval $(call eco_stage,0_src,$(ECO_PATCHES) $(ECO_COPIES),ECO_PATCHES))
$(ECO_OUT)/src.sha256: $(ECO_OUT)/0_src.digest
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -a rtl tb $(ECO_SRC)/
	cp -a tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --batch --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > ../src.sha256

# synthesis of the patched RTL by the flow's own script
$(eval $(call eco_stage,1_synth,$(ECO_JSON) $(ECO_OUT)/src.sha256 $(MACRO_LIBS) flow/synth.tcl,$(SYNTH_VARS)))
$(ECO_OUT)/1_synth.v: $(ECO_OUT)/1_synth.digest
	FLOW_DIR=$(ECO_OUT) DESIGN_JSON=$(ECO_JSON) yosys -q -l $(ECO_OUT)/1_synth.log -c flow/synth.tcl
	@grep -A1 'Chip area for top' $(ECO_OUT)/1_synth_area_unbuffered.rpt

# registers of the two netlists by name, and the changed ones with their fan-in cones
$(eval $(call eco_stage,7_1_cones,$(ECO_OUT)/1_synth.v $(CELL_SLOW_LIB) eco/eco_cones.py,,$(ECO_BASE)/1_synth.v))
$(ECO_OUT)/7_1_cones.tcl $(ECO_OUT)/1_synth_names.rpt: $(ECO_OUT)/7_1_cones.digest
	python3 eco/eco_cones.py --base $(ECO_BASE)/1_synth.v --new $(ECO_OUT)/1_synth.v --liberty $(CELL_SLOW_LIB) --libs $(filter-out $(CELL_SLOW_LIB),$(SLOW_LIBS)) \
	  --names $(ECO_OUT)/1_synth_names.rpt --report $(ECO_OUT)/7_1_cones.rpt --out $(ECO_OUT)/7_1_cones.tcl

# the new logic, placed, stitched, clocked and routed on the base's final database
export ECO_FILL_PREFIX := eco1_fill_
ECO_GRT_VARS := $(GRT_VARS) ROUTE_ITERATIONS ANTENNA_ROUNDS CTS_CLUSTER_SIZE
$(eval $(call eco_stage,7_2_functional,$(ECO_OUT)/7_1_cones.tcl $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/routing.tcl eco/eco_common.tcl eco/functional_eco.tcl,$(ECO_GRT_VARS) ECO_FILL_PREFIX,$(ECO_BASE)/6_final.odb $(ECO_BASE)/3_2_scan_chains.txt))
$(ECO_OUT)/7_2_functional.odb: $(ECO_OUT)/7_2_functional.digest
	ECO_BASE=$(ECO_BASE) $(ECO_OPENROAD) -log $(ECO_OUT)/7_2_functional.log eco/functional_eco.tcl

$(eval $(call eco_stage,7_2_extract,$(ECO_OUT)/7_2_functional.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/parasitics.tcl flow/extract.tcl,$(KIT_VARS) FAST_LIBS RCX_RULES CORNER_CAPACITANCE))
$(ECO_OUT)/7_2_functional_slow.spef: $(ECO_OUT)/7_2_extract.digest
	EXTRACT=7_2_functional $(ECO_OPENROAD) -log $(ECO_OUT)/7_2_extract.log flow/extract.tcl

# timing of the new paths on the extracted wires, and repair where they need it
export ECO_LONG_NET := 150
$(eval $(call eco_stage,7_3_repair,$(ECO_OUT)/7_2_functional.odb $(ECO_OUT)/7_2_functional_slow.spef $(ECO_OUT)/7_1_cones.tcl $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/routing.tcl eco/eco_common.tcl eco/eco_repair.tcl,$(ECO_GRT_VARS) HOLD_MARGIN ECO_SETUP_MARGIN ECO_LONG_NET ECO_FILL_PREFIX,$(ECO_BASE)/6_final_slow.spef $(ECO_BASE)/6_final_fast.spef))
$(ECO_OUT)/7_3_repair.odb: $(ECO_OUT)/7_3_repair.digest
	ECO_BASE=$(ECO_BASE) $(ECO_OPENROAD) -log $(ECO_OUT)/7_3_repair.log eco/eco_repair.tcl

$(eval $(call eco_stage,7_3_extract,$(ECO_OUT)/7_3_repair.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/parasitics.tcl flow/extract.tcl,$(KIT_VARS) FAST_LIBS RCX_RULES CORNER_CAPACITANCE))
$(ECO_OUT)/7_3_repair_slow.spef: $(ECO_OUT)/7_3_extract.digest
	EXTRACT=7_3_repair $(ECO_OPENROAD) -log $(ECO_OUT)/7_3_extract.log flow/extract.tcl

# shift-mode hold of the new registers, from the shift constraints alone as in the base's shift ECO;
# the result is the final stage's input
export ECO_HOLD_CELL := sg13g2_dlygate4sd3_1
$(eval $(call eco_stage,7_4_shift,$(ECO_OUT)/7_3_repair.odb $(ECO_OUT)/7_3_repair_slow.spef $(ECO_OUT)/7_1_cones.tcl $(SHIFT_SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/routing.tcl eco/eco_common.tcl eco/eco_shift.tcl,$(ECO_GRT_VARS) HOLD_MARGIN ECO_HOLD_CELL ECO_FILL_PREFIX SHIFT_SDC))
$(ECO_OUT)/6_1_fill.odb: $(ECO_OUT)/7_4_shift.digest
	ECO_BASE=$(ECO_BASE) $(ECO_OPENROAD) -log $(ECO_OUT)/7_4_shift.log eco/eco_shift.tcl

$(eval $(call eco_stage,6_final,$(ECO_OUT)/6_1_fill.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/parasitics.tcl flow/final.tcl,$(KIT_VARS) FAST_LIBS RCX_RULES CORNER_CAPACITANCE))
$(ECO_OUT)/6_final.odb: $(ECO_OUT)/6_final.digest
	FLOW_DIR=$(ECO_OUT) $(OPENROAD) -log $(ECO_OUT)/6_final.log flow/final.tcl

# GDS as the base's recipe makes it, from the ECO's DEF
$(eval $(call eco_stage,6_gds,$(ECO_OUT)/6_final.odb $(GDS_FILES) flow/gds.py flow/fill_metal.drc flow/fill_activ.drc flow/fill_activ.py,$(KIT_VARS)))
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_gds.digest
	klayout -zz -rd design=$(DESIGN) -rd def_file=$(ECO_OUT)/6_final.def -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(PAD_LEFS) $(MACRO_LEFS)" \
	  -rd cell_gds="$(GDS_FILES)" -rd allow_empty='$(GDS_EMPTY)' -rd out_file=$(ECO_OUT)/6_2_stream.gds \
	  -r flow/gds.py 2>&1 | tee $(ECO_OUT)/6_2_stream.log
	size=$$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000; exit }' $(ECO_OUT)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$$size -rd height=$$size \
	  -rd input=$(ECO_OUT)/6_2_stream.gds -rd output=$(ECO_OUT)/6_3_sealring.gds 2>&1 | tee $(ECO_OUT)/6_3_sealring.log
	$(KIT_KLAYOUT) -r $(KLAYOUT_KIT)/tech/scripts/filler.py -rd output_file=$(ECO_OUT)/6_4_top_fill.gds -rd no_activ -rd no_metal \
	  $(ECO_OUT)/6_3_sealring.gds 2>&1 | tee $(ECO_OUT)/6_4_top_fill.log
	$(KIT_KLAYOUT) -rd threads=$(ROUTE_THREADS) -rd script=flow/fill_metal.drc -rd output_file=$(ECO_OUT)/6_5_metal_fill.gds \
	  -r flow/fill_activ.py $(ECO_OUT)/6_4_top_fill.gds 2>&1 | tee $(ECO_OUT)/6_5_metal_fill.log
	$(KIT_KLAYOUT) -rd threads=$(ROUTE_THREADS) -rd script=flow/fill_activ.drc -rd output_file=$(ECO_OUT)/6_6_activ_fill.gds \
	  -r flow/fill_activ.py $(ECO_OUT)/6_5_metal_fill.gds 2>&1 | tee $(ECO_OUT)/6_6_activ_fill.log
	mv $(ECO_OUT)/6_6_activ_fill.gds $@

# timing views, one corner a session, as the base writes them
ECO_VIEW_LIBS := $(foreach m,$(MACROS),$(foreach c,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(FLOW_DIR)/lib/$(m)_$(c).lib))
$(ECO_OUT)/view_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(eval $(call eco_stage,6_views,$(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.gds $(ECO_OUT)/view_func.sdc $(ECO_VIEW_LIBS) flow/common.tcl flow/views.tcl,$(KIT_VARS) FAST_LIBS TYP_LIBS VIEW_CORNERS))
$(ECO_OUT)/6_views.done: $(ECO_OUT)/6_views.digest
	@mkdir -p $(ECO_OUT)/views
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner FLOW_DIR=$(ECO_OUT) $(OPENROAD) -log $(ECO_OUT)/6_views_$$corner.log flow/views.tcl || exit 1; \
	  cp $(ECO_OUT)/6_final_$$corner.spef $(ECO_OUT)/views/vmu_chip_$$corner.spef; \
	done
	cp $(ECO_OUT)/6_final.gds $(ECO_OUT)/views/vmu_chip.gds
	cp flow/sdc/*.sdc $(ECO_OUT)/views/
	@touch $@

# scan flush and capture, and the floorplan checks, on the ECO's database with its own chain file
eco-scan-sim:
	python3 scripts/scan_sim/scan_sim.py --db $(ECO_OUT)/6_final.odb --chains $(ECO_OUT)/3_2_scan_chains.txt --flow-dir $(ECO_OUT) \
	  --work $(ECO_OUT)/scan_sim --break $(SCAN_BREAK)

# The base's own checks, called on the ECO's files without their make rules, which would build the
# base's stages in the ECO's folder.
eco-check-floorplan:
	CHECK_DB=$(ECO_OUT)/6_final.odb CHECK_SPEF=$(ECO_OUT)/6_final_slow.spef \
	  $(OPENROAD) -log $(ECO_OUT)/check_floorplan.log scripts/check_floorplan.tcl

eco-reset-sim:
	python3 scripts/reset_sim/reset_sim.py --db $(ECO_OUT)/6_final.odb --design $(ECO_JSON) --flow-dir $(ECO_OUT) --work $(ECO_OUT)/reset_sim

eco-pad-em:
	@mkdir -p $(ECO_OUT)/pad_em
	EM_DB=$(ECO_OUT)/6_final.odb IR_DIR=build/signoff/$(ECO_NAME)/ir POWER_DIR=build/signoff/$(ECO_NAME)/power \
	  EM_OUT=$(ECO_OUT)/pad_em EM_SCALE=1 $(OPENROAD) -log $(ECO_OUT)/pad_em/check_pad_em.log scripts/check_pad_em.tcl

eco-clock-tree:
	@mkdir -p $(ECO_OUT)/clock_tree
	for corner in slow fast; do \
	  CLOCK_DB=$(ECO_OUT)/6_final.odb CLOCK_CORNER=$$corner CLOCK_SPEF=$(ECO_OUT)/6_final_$$corner.spef CLOCK_SDC=$(FUNC_SDC) \
	    CLOCK_OUT=$(ECO_OUT)/clock_tree $(OPENROAD) -log $(ECO_OUT)/clock_tree/clock_tree_$$corner.log scripts/clock_tree.tcl || exit 1; \
	done

# the new paths on the final extracted wires
$(eval $(call eco_stage,6_new_paths,$(ECO_OUT)/6_final.odb $(ECO_OUT)/7_1_cones.tcl $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl eco/eco_common.tcl eco/eco_report.tcl,$(KIT_VARS) FAST_LIBS))
$(ECO_OUT)/6_final_new_paths.rpt: $(ECO_OUT)/6_new_paths.digest
	FLOW_DIR=$(ECO_OUT) $(OPENROAD) -log $(ECO_OUT)/6_new_paths.log eco/eco_report.tcl

# sign-off of revision 1 and the project's own checks on its database
signoff-eco1: $(ECO_OUT)/6_views.done $(ECO_OUT)/6_final_new_paths.rpt
	signoff run signoff/vmu_chip_eco1.toml --record || true
	$(MAKE) eco-check-floorplan
	$(MAKE) eco-scan-sim
	$(MAKE) eco-reset-sim
	$(MAKE) eco-pad-em
	$(MAKE) eco-clock-tree
	python3 -c 'import json, sys; verdict = json.load(open("build/signoff/$(ECO_NAME)/report.json"))["verdict"]; print("sign-off verdict of $(ECO_NAME):", verdict); sys.exit(verdict not in ("PASS", "OPEN"))'

# hand-off folder of revision 1, made as the base's is
.PHONY: handoff-eco1
handoff-eco1: HANDOFF = $(ECO_OUT)/handoff
handoff-eco1: HANDOFF_CHECK = $(ECO_OUT)/handoff_check
handoff-eco1: HANDOFF_DB = $(ECO_OUT)/6_final.odb
handoff-eco1: SCAN_RECORD = $(ECO_OUT)/3_2_scan_chains.txt
handoff-eco1: $(ECO_OUT)/6_views.done
	rm -rf $(HANDOFF) $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF)
	cp $(ECO_OUT)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/views/$(DESIGN)_$(corner).lib $(ECO_OUT)/views/$(DESIGN)_$(corner).spef) $(HANDOFF)/
	cp $(MODE_SDC) $(HANDOFF)/
	$(write_handoff_views)
	$(check_handoff_views)
	python3 scripts/handoff/manifest.py $(HANDOFF)
	@echo "hand-off views and manifest of revision 1 in $(HANDOFF)"
