# hand-off folder of the final views and their manifest
HANDOFF       ?= $(OUT)/handoff
HANDOFF_CHECK ?= $(HANDOFF)_check
HANDOFF_DB    ?= $(OUT)/6_final.odb
SCAN_RECORD   ?= $(OUT)/3_2_scan_chains.txt
PYTHON_EXE    ?= python3
MODE_SDC      := $(FUNC_SDC) $(SHIFT_SDC) flow/sdc/$(DESIGN)_bist.sdc

# abstract, netlists and scan chain listing from the database
define write_handoff_views
	@mkdir -p $(HANDOFF) $(HANDOFF_CHECK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) SCAN_RECORD=$(SCAN_RECORD) \
	  $(OPENROAD) -log $(HANDOFF_CHECK)/write_views.log scripts/handoff/write_views.tcl
endef

# one read of each view by the tool its user would take
define check_handoff_views
	@mkdir -p $(HANDOFF_CHECK)
	$(PYTHON_EXE) scripts/handoff/check_gds.py $(HANDOFF)/$(DESIGN).gds $(DESIGN) 2>&1 | tee $(HANDOFF_CHECK)/gds.log
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -log $(HANDOFF_CHECK)/lef.log scripts/handoff/check_lef.tcl
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) sta -no_init -no_splash -exit scripts/handoff/check_timing.tcl 2>&1 \
	    | tee $(HANDOFF_CHECK)/timing_$$corner.log || exit 1; \
	done
endef

.PHONY: handoff handoff-views handoff-check
handoff: $(OUT)/6_final.odb $(OUT)/6_final.gds $(OUT)/6_views.done
	rm -rf $(HANDOFF) $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF)
	cp $(OUT)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(foreach corner,$(VIEW_CORNERS),$(OUT)/views/$(DESIGN)_$(corner).lib $(OUT)/views/$(DESIGN)_$(corner).spef) $(HANDOFF)/
	cp $(MODE_SDC) $(HANDOFF)/
	$(write_handoff_views)
	$(check_handoff_views)
	python3 scripts/handoff/manifest.py $(HANDOFF)
	@echo "hand-off views and manifest in $(HANDOFF)"

handoff-views:
	$(write_handoff_views)

handoff-check:
	$(check_handoff_views)
