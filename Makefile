include flow/config.mk

SHELL        := bash
.SHELLFLAGS  := -o pipefail -c
DESIGN_JSON  ?= design.json
OUT          := $(FLOW_DIR)
RTL_FILES    := $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("$(DESIGN_JSON)"))["files"] for f in sorted(glob.glob(p))))' 2>/dev/null)
SDC          := $(if $(wildcard $(FUNC_SDC)),$(FUNC_SDC),$(OUT)/clock_only.sdc)
OPENROAD     := openroad -exit -no_init -no_splash -threads $(THREADS)
ABC_DELAY_PS := $(shell python3 -c 'print(round($(CLOCK_PERIOD) * 1000 - $(ABC_MARGIN_PS)))')
CONFIG_VARS  := $(shell sed -n 's/^\([A-Z_]*\) *[:?]*=.*/\1/p' flow/config.mk)

export $(CONFIG_VARS) DESIGN_JSON SDC ABC_DELAY_PS
export PROJECT_ROOT := $(CURDIR)
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

KIT_VARS       := DESIGN TECH_LEF CELL_LEF PAD_LEFS MACRO_LEFS SLOW_LIBS
SYNTH_VARS     := $(KIT_VARS) CELL_SLOW_LIB DONT_USE ABC_DRIVER ABC_LOAD_FF ABC_DELAY_PS TIE_HIGH TIE_LOW
SCAN_VARS      := $(KIT_VARS) TIE_HIGH TIE_LOW SCAN_CHAINS
FLOORPLAN_VARS := $(KIT_VARS) UTILIZATION CORE_SIZE EDGE_MARGIN SPINE_TRACKS CLOSED_HALO PIN_HALO KEEPOUT KEEPOUT_CLEARANCE CORE_TO_PADS \
                  PAD_LENGTH BONDPAD_SIZE SEALRING PAD_SITES MIN_STRIP CHANNEL_R CHANNEL_F CHANNEL_A
MACRO_VARS     := $(FLOORPLAN_VARS)
PDN_VARS       := $(KIT_VARS) RING_WIDTH RING_SPACING RING_OFFSET STRAP_WIDTH STRAP_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH PAD_STRAP_WIDTH
PLACE_VARS     := $(KIT_VARS) CORNER_CAPACITANCE PLACE_DENSITY TIMING_DRIVEN SETUP_DERATE PIN_HALO CHANNEL_F_REGION READ_REGISTER_ROWS
STITCH_VARS    := $(KIT_VARS) SCAN_CHAINS SCAN_OUTPUTS

.PHONY: cases cases-unchanged model-test run all synth scan floorplan macros pdn global_place stitch place reports ci-flow check-floorplan clean FORCE
all: reports

synth: $(OUT)/1_synth.v
scan: $(OUT)/2_1_scan.odb
floorplan: $(OUT)/2_3_macros.odb
macros: $(OUT)/2_3_macros.odb
pdn: $(OUT)/2_4_pdn.odb
global_place: $(OUT)/3_2_scan_stitch.odb
stitch: $(OUT)/3_2_scan_stitch.odb
place: $(OUT)/3_3_place.odb
reports: $(OUT)/3_4_reports.done
ci-flow: $(OUT)/3_3_place.odb $(OUT)/3_2_checks.done

CHECK_DB ?= $(OUT)/3_3_place.odb
CHECK_SPEF ?=
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) -log $(OUT)/check_floorplan.log scripts/check_floorplan.tcl

# Each checkpoint depends on the digest of its inputs (files and settings) alone. The digest file is
# rewritten only when that digest changes, so a stage reruns on new content and never on a new date.
# The build folder's own path is taken out of the settings, so a moved build folder keeps its stages.
define stage
$(OUT)/$(1).digest: $(2) FORCE
	@mkdir -p $(OUT)
	@{ sha256sum $(2) | cut -c1-64; echo '$$(subst $(OUT)/,,$$(foreach v,$(3),$$(v)=$$($$(v))))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(OUT)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

$(eval $(call stage,1_synth,$(DESIGN_JSON) $(RTL_FILES) $(MACRO_LIBS) flow/synth.tcl,$(SYNTH_VARS)))
$(OUT)/1_synth.v: $(OUT)/1_synth.digest
	yosys -q -l $(OUT)/1_synth.log -c flow/synth.tcl
	@grep -A1 'Chip area for top' $(OUT)/1_synth_area_unbuffered.rpt

$(eval $(call stage,2_1_scan,$(OUT)/1_synth.v flow/common.tcl flow/scan_replace.tcl,$(SCAN_VARS)))
$(OUT)/2_1_scan.odb: $(OUT)/2_1_scan.digest
	$(OPENROAD) -log $(OUT)/2_1_scan.log flow/scan_replace.tcl

$(eval $(call stage,2_2_floorplan,$(OUT)/2_1_scan.odb flow/common.tcl flow/floorplan.tcl flow/pads.tcl,$(FLOORPLAN_VARS)))
$(OUT)/2_2_floorplan.odb: $(OUT)/2_2_floorplan.digest
	$(OPENROAD) -log $(OUT)/2_2_floorplan.log flow/floorplan.tcl

$(eval $(call stage,2_3_macros,$(OUT)/2_2_floorplan.odb flow/common.tcl flow/macros.tcl,$(MACRO_VARS)))
$(OUT)/2_3_macros.odb: $(OUT)/2_3_macros.digest
	$(OPENROAD) -log $(OUT)/2_3_macros.log flow/macros.tcl

$(eval $(call stage,2_4_pdn,$(OUT)/2_3_macros.odb flow/common.tcl flow/pdn.tcl,$(PDN_VARS)))
$(OUT)/2_4_pdn.odb: $(OUT)/2_4_pdn.digest
	$(OPENROAD) -log $(OUT)/2_4_pdn.log flow/pdn.tcl

$(eval $(call stage,3_1_global_place,$(OUT)/2_4_pdn.odb $(SDC) flow/common.tcl flow/global_place.tcl,$(PLACE_VARS)))
$(OUT)/3_1_global_place.odb: $(OUT)/3_1_global_place.digest
	$(OPENROAD) -log $(OUT)/3_1_global_place.log flow/global_place.tcl

$(eval $(call stage,3_2_scan_stitch,$(OUT)/3_1_global_place.odb flow/common.tcl flow/scan_stitch.tcl,$(STITCH_VARS)))
$(OUT)/3_2_scan_stitch.odb: $(OUT)/3_2_scan_stitch.digest
	$(OPENROAD) -log $(OUT)/3_2_scan_stitch.log flow/scan_stitch.tcl

$(eval $(call stage,3_2_checks,$(OUT)/3_2_scan_stitch.odb $(SDC) flow/common.tcl flow/checks.tcl,$(KIT_VARS)))
$(OUT)/3_2_checks.done: $(OUT)/3_2_checks.digest
	$(OPENROAD) -log $(OUT)/3_2_checks.log flow/checks.tcl
	@touch $@

$(eval $(call stage,3_3_place,$(OUT)/3_2_scan_stitch.odb $(SDC) flow/common.tcl flow/detail_place.tcl,$(PLACE_VARS)))
$(OUT)/3_3_place.odb: $(OUT)/3_3_place.digest
	$(OPENROAD) -log $(OUT)/3_3_place.log flow/detail_place.tcl

$(eval $(call stage,3_4_reports,$(OUT)/3_3_place.odb $(SDC) flow/common.tcl flow/reports.tcl,$(PLACE_VARS)))
$(OUT)/3_4_reports.done: $(OUT)/3_4_reports.digest
	$(OPENROAD) -log $(OUT)/3_4_reports.log flow/reports.tcl
	@touch $@

$(OUT)/clock_only.sdc:
	@mkdir -p $(OUT)
	@printf 'create_clock -name clk -period %s [get_ports %s]\nset_clock_uncertainty -setup 0.26 [all_clocks]\nset_clock_uncertainty -hold 0.05 [all_clocks]\n' \
	  $(CLOCK_PERIOD) $(CLOCK_PORT) > $@

clean:
	rm -rf $(OUT)/[0-9]_* $(OUT)/views $(OUT)/handoff $(OUT)/handoff_check $(OUT)/view_func.sdc $(OUT)/lib $(OUT)/clock_only.sdc $(OUT)/abc.constr $(OUT)/check_floorplan.log

# a session with the flow's settings, for a script of one's own: make run SCRIPT=file.tcl
run:
	$(OPENROAD) $(SCRIPT)

# reference model and the bench cases it writes
cases:
	python3 -m model.make_cases

cases-unchanged:
	rm -rf $(OUT)/cases
	python3 -m model.make_cases --output $(OUT)/cases
	diff -r $(OUT)/cases tests/cases

model-test:
	python3 -m pytest -q model

# clock tree, repair and routing, at the slow and fast corners together
ROUTE_OPENROAD := THREADS=$(ROUTE_THREADS) openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS)
CORNER_LIBS    := $(MACRO_LIBS) $(FAST_MACRO_LIBS)
CTS_VARS       := $(KIT_VARS) FAST_LIBS CORNER_CAPACITANCE CTS_ROOT_BUFFER CTS_LEAF_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
                  MEMORY_CLOCK_LEVELS CLOCK_WIRE_LENGTH
REPAIR_VARS    := $(KIT_VARS) FAST_LIBS CORNER_CAPACITANCE SETUP_MARGIN HOLD_MARGIN MAX_BUFFER_PERCENT
GRT_VARS       := $(REPAIR_VARS) SIGNAL_LAYERS LAYER_ADJUSTMENT SLEW_MARGIN CAP_MARGIN ANTENNA_DIODE DECAP_CELLS FILL_CELLS ANTENNA_ITERATIONS ANTENNA_MARGIN
ROUTE_VARS     := $(KIT_VARS) FAST_LIBS CORNER_CAPACITANCE SIGNAL_LAYERS ROUTE_ITERATIONS

.PHONY: cts repair shift_hold global_route route antenna eco resize_eco shift_eco electrical_eco fill final gds views
cts: $(OUT)/4_1_cts.odb
repair: $(OUT)/4_2_repair.odb
shift_hold: $(OUT)/4_3_shift_hold.odb
global_route: $(OUT)/5_1_global_route.odb
route: $(OUT)/5_2_route.odb
antenna: $(OUT)/5_3_antenna.odb
eco: $(OUT)/5_5_eco.odb
resize_eco: $(OUT)/5_6_resize.odb
shift_eco: $(OUT)/5_7_shift_eco.odb
electrical_eco: $(OUT)/5_8_electrical.odb
fill: $(OUT)/6_1_fill.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
views: $(OUT)/6_views.done

$(eval $(call stage,4_1_cts,$(OUT)/3_3_place.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/clock_tree.tcl,$(CTS_VARS)))
$(OUT)/4_1_cts.odb: $(OUT)/4_1_cts.digest
	$(ROUTE_OPENROAD) -log $(OUT)/4_1_cts.log flow/clock_tree.tcl

$(eval $(call stage,4_2_repair,$(OUT)/4_1_cts.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/repair.tcl,$(REPAIR_VARS)))
$(OUT)/4_2_repair.odb: $(OUT)/4_2_repair.digest
	$(ROUTE_OPENROAD) -log $(OUT)/4_2_repair.log flow/repair.tcl

$(eval $(call stage,4_3_shift_hold,$(OUT)/4_2_repair.odb $(SHIFT_SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/shift_hold.tcl,$(REPAIR_VARS)))
$(OUT)/4_3_shift_hold.odb: $(OUT)/4_3_shift_hold.digest
	$(ROUTE_OPENROAD) -log $(OUT)/4_3_shift_hold.log flow/shift_hold.tcl

$(eval $(call stage,5_1_global_route,$(OUT)/4_3_shift_hold.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/global_route.tcl,$(GRT_VARS)))
$(OUT)/5_1_global_route.odb: $(OUT)/5_1_global_route.digest
	$(ROUTE_OPENROAD) -log $(OUT)/5_1_global_route.log flow/global_route.tcl

$(eval $(call stage,5_2_route,$(OUT)/5_1_global_route.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/detail_route.tcl,$(ROUTE_VARS)))
$(OUT)/5_2_route.odb: $(OUT)/5_2_route.digest
	$(ROUTE_OPENROAD) -log $(OUT)/5_2_route.log flow/detail_route.tcl

$(eval $(call stage,5_3_antenna,$(OUT)/5_2_route.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/routing.tcl flow/antenna.tcl,$(ROUTE_VARS) ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ROUNDS))
$(OUT)/5_3_antenna.odb: $(OUT)/5_3_antenna.digest
	$(ROUTE_OPENROAD) -log $(OUT)/5_3_antenna.log flow/antenna.tcl

$(eval $(call stage,5_3_extract,$(OUT)/5_3_antenna.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/parasitics.tcl flow/extract.tcl,$(KIT_VARS) FAST_LIBS RCX_RULES CORNER_CAPACITANCE))
$(OUT)/5_3_antenna_slow.spef: $(OUT)/5_3_extract.digest
	EXTRACT=5_3_antenna $(ROUTE_OPENROAD) -log $(OUT)/5_3_extract.log flow/extract.tcl

# two rounds of repair on the extracted wires, each judged on the wires that the round before routed
ECO_VARS := $(GRT_VARS) CTS_BUFFERS CTS_LEAF_BUFFER ROUTE_ITERATIONS ANTENNA_ROUNDS ECO_SETUP_MARGIN ECO_DONT_USE ECO_WEAK_SLEW ECO_WIRE_BUFFER CLOCK_SLEW_LIMIT PIN_HALO
define eco_round
$$(eval $$(call stage,$(2),$(OUT)/$(1).odb $(OUT)/$(1)_slow.spef $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/routing.tcl flow/eco.tcl,$(ECO_VARS)))
$(OUT)/$(2).odb: $(OUT)/$(2).digest
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) $$(ROUTE_OPENROAD) -log $(OUT)/$(2).log flow/eco.tcl
endef
$(eval $(call eco_round,5_3_antenna,5_4_eco))

$(eval $(call stage,5_4_extract,$(OUT)/5_4_eco.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/parasitics.tcl flow/extract.tcl,$(KIT_VARS) FAST_LIBS RCX_RULES CORNER_CAPACITANCE))
$(OUT)/5_4_eco_slow.spef: $(OUT)/5_4_extract.digest
	EXTRACT=5_4_eco $(ROUTE_OPENROAD) -log $(OUT)/5_4_extract.log flow/extract.tcl

$(eval $(call eco_round,5_4_eco,5_5_eco))

$(eval $(call stage,5_5_extract,$(OUT)/5_5_eco.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/parasitics.tcl flow/extract.tcl,$(KIT_VARS) FAST_LIBS RCX_RULES CORNER_CAPACITANCE))
$(OUT)/5_5_eco_slow.spef: $(OUT)/5_5_extract.digest
	EXTRACT=5_5_eco $(ROUTE_OPENROAD) -log $(OUT)/5_5_extract.log flow/extract.tcl

# cells on the paths that the second round left short, sized up on its extracted wires
$(eval $(call stage,5_6_resize,$(OUT)/5_5_eco.odb $(OUT)/5_5_eco_slow.spef $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/routing.tcl flow/resize_eco.tcl,$(GRT_VARS) ROUTE_ITERATIONS ANTENNA_ROUNDS ECO_WIRE_BUFFER ECO_SETUP_MARGIN ECO_CRITICAL_SLEW))
$(OUT)/5_6_resize.odb: $(OUT)/5_6_resize.digest
	$(ROUTE_OPENROAD) -log $(OUT)/5_6_resize.log flow/resize_eco.tcl

$(eval $(call stage,5_6_extract,$(OUT)/5_6_resize.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/parasitics.tcl flow/extract.tcl,$(KIT_VARS) FAST_LIBS RCX_RULES CORNER_CAPACITANCE))
$(OUT)/5_6_resize_slow.spef: $(OUT)/5_6_extract.digest
	EXTRACT=5_6_resize $(ROUTE_OPENROAD) -log $(OUT)/5_6_extract.log flow/extract.tcl

$(eval $(call stage,5_7_shift_eco,$(OUT)/5_6_resize.odb $(OUT)/5_6_resize_slow.spef $(SHIFT_SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/routing.tcl flow/shift_eco.tcl,$(GRT_VARS) ROUTE_ITERATIONS ANTENNA_ROUNDS))
$(OUT)/5_7_shift_eco.odb: $(OUT)/5_7_shift_eco.digest
	$(ROUTE_OPENROAD) -log $(OUT)/5_7_shift_eco.log flow/shift_eco.tcl

$(eval $(call stage,5_7_extract,$(OUT)/5_7_shift_eco.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/parasitics.tcl flow/extract.tcl,$(KIT_VARS) FAST_LIBS RCX_RULES CORNER_CAPACITANCE))
$(OUT)/5_7_shift_eco_slow.spef: $(OUT)/5_7_extract.digest
	EXTRACT=5_7_shift_eco $(ROUTE_OPENROAD) -log $(OUT)/5_7_extract.log flow/extract.tcl

# slew and capacitance misses left on the extracted wires of the last ECO
$(eval $(call stage,5_8_electrical,$(OUT)/5_7_shift_eco.odb $(OUT)/5_7_shift_eco_slow.spef $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/routing.tcl flow/electrical_eco.tcl,$(GRT_VARS) ROUTE_ITERATIONS ANTENNA_ROUNDS ECO_WIRE_BUFFER))
$(OUT)/5_8_electrical.odb: $(OUT)/5_8_electrical.digest
	$(ROUTE_OPENROAD) -log $(OUT)/5_8_electrical.log flow/electrical_eco.tcl

$(eval $(call stage,6_1_fill,$(OUT)/5_8_electrical.odb flow/common.tcl flow/fill.tcl,$(KIT_VARS) FILL_CELLS))
$(OUT)/6_1_fill.odb: $(OUT)/6_1_fill.digest
	$(OPENROAD) -log $(OUT)/6_1_fill.log flow/fill.tcl

$(eval $(call stage,6_final,$(OUT)/6_1_fill.odb $(SDC) $(CORNER_LIBS) flow/common.tcl flow/corners.tcl flow/parasitics.tcl flow/final.tcl,$(KIT_VARS) FAST_LIBS RCX_RULES CORNER_CAPACITANCE))
$(OUT)/6_final.odb: $(OUT)/6_final.digest
	$(OPENROAD) -log $(OUT)/6_final.log flow/final.tcl

# GDS: the routed DEF with the kit's cell layouts, then the seal ring, the kit's TopMetal fill and a
# Metal1 to Metal5, Activ and GatPoly fill of our own, all in the top cell
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_FILES   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
               $(foreach m,$(MACROS),$(PLATFORM_DIR)/gds/$(m).gds)
GDS_EMPTY   := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz

$(eval $(call stage,6_gds,$(OUT)/6_final.odb $(GDS_FILES) flow/gds.py flow/fill_metal.drc flow/fill_activ.drc flow/fill_activ.py,$(KIT_VARS)))
$(OUT)/6_final.gds: $(OUT)/6_gds.digest
	klayout -zz -rd design=$(DESIGN) -rd def_file=$(OUT)/6_final.def -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(PAD_LEFS) $(MACRO_LEFS)" \
	  -rd cell_gds="$(GDS_FILES)" -rd allow_empty='$(GDS_EMPTY)' -rd out_file=$(OUT)/6_2_stream.gds \
	  -r flow/gds.py 2>&1 | tee $(OUT)/6_2_stream.log
	size=$$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000; exit }' $(OUT)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$$size -rd height=$$size \
	  -rd input=$(OUT)/6_2_stream.gds -rd output=$(OUT)/6_3_sealring.gds 2>&1 | tee $(OUT)/6_3_sealring.log
	$(KIT_KLAYOUT) -r $(KLAYOUT_KIT)/tech/scripts/filler.py -rd output_file=$(OUT)/6_4_top_fill.gds -rd no_activ -rd no_metal \
	  $(OUT)/6_3_sealring.gds 2>&1 | tee $(OUT)/6_4_top_fill.log
	$(KIT_KLAYOUT) -rd threads=$(ROUTE_THREADS) -rd script=flow/fill_metal.drc -rd output_file=$(OUT)/6_5_metal_fill.gds \
	  -r flow/fill_activ.py $(OUT)/6_4_top_fill.gds 2>&1 | tee $(OUT)/6_5_metal_fill.log
	$(KIT_KLAYOUT) -rd threads=$(ROUTE_THREADS) -rd script=flow/fill_activ.drc -rd output_file=$(OUT)/6_6_activ_fill.gds \
	  -r flow/fill_activ.py $(OUT)/6_5_metal_fill.gds 2>&1 | tee $(OUT)/6_6_activ_fill.log
	mv $(OUT)/6_6_activ_fill.gds $@

$(OUT)/view_func.sdc: $(FUNC_SDC)
	sed '/^set_driving_cell/d' $< > $@

VIEW_LIBS := $(foreach m,$(MACROS),$(foreach c,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(OUT)/lib/$(m)_$(c).lib))
$(eval $(call stage,6_views,$(OUT)/6_final.odb $(OUT)/6_final.gds $(OUT)/view_func.sdc $(VIEW_LIBS) flow/common.tcl flow/views.tcl,$(KIT_VARS) FAST_LIBS TYP_LIBS VIEW_CORNERS))
$(OUT)/6_views.done: $(OUT)/6_views.digest
	@mkdir -p $(OUT)/views
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) -log $(OUT)/6_views_$$corner.log flow/views.tcl || exit 1; \
	  cp $(OUT)/6_final_$$corner.spef $(OUT)/views/vmu_chip_$$corner.spef; \
	done
	cp $(OUT)/6_final.gds $(OUT)/views/vmu_chip.gds
	cp flow/sdc/*.sdc $(OUT)/views/
	@touch $@

# scan flush and capture on the netlist (Verilator), and reset on the RTL and the netlist (Icarus)
SIM_DB      ?= $(firstword $(shell ls -t $(OUT)/6_final.odb $(OUT)/3_3_place.odb 2>/dev/null))
SCAN_BREAK  ?= none
RESET_BREAK ?= 0

.PHONY: scan-sim reset-sim
scan-sim:
	python3 scripts/scan_sim/scan_sim.py --db "$(SIM_DB)" --chains $(OUT)/3_2_scan_chains.txt --break $(SCAN_BREAK)

reset-sim:
	python3 scripts/reset_sim/reset_sim.py --db "$(SIM_DB)" $(if $(filter 1,$(RESET_BREAK)),--break)

# a chip reset that meets a memory write, swept around the macro's clock edge, on each wrapper's RTL
# and its timed netlist (Icarus)
MEM_RESET_RTL ?= rtl

.PHONY: mem-reset
mem-reset:
	python3 scripts/mem_reset/mem_reset.py --rtl $(MEM_RESET_RTL) --work $(OUT)/mem_reset

# supply pad current against the DC current limits of the pad pins, straps and via arrays
EM_DB     ?= $(firstword $(shell ls -t $(OUT)/6_final.odb $(OUT)/3_3_place.odb 2>/dev/null))
IR_DIR    ?= build/signoff/vmu_chip/ir
POWER_DIR ?= build/signoff/vmu_chip/power
EM_OUT    ?= $(OUT)/pad_em
EM_SCALE  ?= 1

.PHONY: check-pad-em
check-pad-em:
	@mkdir -p $(EM_OUT)
	EM_DB="$(EM_DB)" IR_DIR=$(IR_DIR) POWER_DIR=$(POWER_DIR) EM_OUT=$(EM_OUT) EM_SCALE=$(EM_SCALE) \
	  $(OPENROAD) -log $(EM_OUT)/check_pad_em.log scripts/check_pad_em.tcl

# clock insertion delay and skew of the routed tree, one corner a session (slow or fast)
CLOCK_DB     ?= $(OUT)/6_final.odb
CLOCK_CORNER ?= slow
CLOCK_SPEF   ?= $(basename $(CLOCK_DB))_$(CLOCK_CORNER).spef
CLOCK_SDC    ?= $(FUNC_SDC)
CLOCK_OUT    ?= build/clock_tree

.PHONY: clock-tree
clock-tree:
	@mkdir -p $(CLOCK_OUT)
	CLOCK_DB="$(CLOCK_DB)" CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_SDC="$(CLOCK_SDC)" CLOCK_OUT=$(CLOCK_OUT) \
	  $(OPENROAD) -log $(CLOCK_OUT)/clock_tree_$(CLOCK_CORNER).log scripts/clock_tree.tcl

# the whole sign-off: the design to GDS and views, the sign-off command on the final files, and the
# project's own checks of what the command does not measure
.PHONY: signoff
signoff: $(OUT)/6_views.done
	signoff run signoff/vmu_chip.toml --record || true
	$(MAKE) check-floorplan CHECK_DB=$(OUT)/6_final.odb CHECK_SPEF=$(OUT)/6_final_slow.spef
	$(MAKE) scan-sim SIM_DB=$(OUT)/6_final.odb
	$(MAKE) reset-sim SIM_DB=$(OUT)/6_final.odb
	$(MAKE) mem-reset
	$(MAKE) check-pad-em EM_DB=$(OUT)/6_final.odb
	$(MAKE) clock-tree CLOCK_DB=$(OUT)/6_final.odb CLOCK_CORNER=slow
	$(MAKE) clock-tree CLOCK_DB=$(OUT)/6_final.odb CLOCK_CORNER=fast
	python3 -c 'import json, sys; verdict = json.load(open("build/signoff/vmu_chip/report.json"))["verdict"]; print("sign-off verdict:", verdict); sys.exit(verdict not in ("PASS", "OPEN"))'
include flow/handoff.mk
