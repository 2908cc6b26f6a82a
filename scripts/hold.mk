# Hold diagnosis of a level: its clock-tree stage built again from the placed layout without hold
# repair, in a folder of its own, then the worst hold path of every endpoint at FF and SS split into
# its parts. HOLD_SCAN_ORDER=0 keeps the placement's scan order, as release 1.0 had it.

HOLD_DIAG       ?= $(BUILD)/hold_diagnosis
HOLD_SCAN_ORDER ?= 1
HOLD_LIBERTY     = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

.PHONY: hold-diagnosis
hold-diagnosis: scripts/hold_links.tcl scripts/hold_diagnosis.py
	@test -f $(RESULTS)/3_place.odb || { echo "hold diagnosis: no placed layout at $(RESULTS)/3_place.odb"; exit 1; }
	rm -rf $(HOLD_DIAG)/$(LEVEL) && mkdir -p $(HOLD_DIAG)/$(LEVEL)/logs
	cp $(RESULTS)/3_place.odb $(HOLD_DIAG)/$(LEVEL)/
	RESULTS_DIR=$(HOLD_DIAG)/$(LEVEL) FLOW_HOLD_REPAIR=0 FLOW_SCAN_ORDER=$(HOLD_SCAN_ORDER) FLOW_CORNERS="$(REPAIR_CORNERS)" \
	    $(call pnr_run,flow/cts.tcl,$(HOLD_DIAG)/$(LEVEL)/logs/4_cts.log) || { tail -20 $(HOLD_DIAG)/$(LEVEL)/logs/4_cts.log; exit 1; }
	@grep -E '^scan order' $(HOLD_DIAG)/$(LEVEL)/logs/4_cts.log || true
	pids=; for corner in FF SS; do \
	    RESULTS_DIR=$(HOLD_DIAG)/$(LEVEL) SIGNOFF_CORNER=$$corner FLOW_CORNERS=$$corner HOLD_DB=$(HOLD_DIAG)/$(LEVEL)/4_cts.odb \
	        HOLD_PARASITICS=placement HOLD_SLACK_MAX=200 HOLD_OUT=$(HOLD_DIAG)/$(LEVEL)/links_$$corner \
	        $(call pnr_run,scripts/hold_links.tcl,$(HOLD_DIAG)/$(LEVEL)/logs/links_$$corner.log) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	    [ $$status -eq 0 ] || { tail -5 $(HOLD_DIAG)/$(LEVEL)/logs/links_*.log; exit 1; }
	python3 scripts/hold_diagnosis.py --level $(LEVEL) \
	    --corner FF=$(HOLD_DIAG)/$(LEVEL)/links_FF --corner SS=$(HOLD_DIAG)/$(LEVEL)/links_SS \
	    --liberty FF=$(call HOLD_LIBERTY,FF) --liberty SS=$(call HOLD_LIBERTY,SS) \
	    --report $(HOLD_DIAG)/$(LEVEL)/hold_diagnosis.rpt

# Hold cells, standard-cell area and leakage of a routed level at SS, for the run records
.PHONY: hold-figures
hold-figures: scripts/hold_figures.tcl
	@test -f $(RESULTS)/6_final.odb || { echo "hold figures: no routed layout at $(RESULTS)/6_final.odb"; exit 1; }
	@mkdir -p $(REPORTS)
	SIGNOFF_CORNER=SS FLOW_CORNERS=SS FIGURES_STAGE=6_final \
	    $(call pnr_run,scripts/hold_figures.tcl,$(LOGS)/hold_figures.log) || { tail -20 $(LOGS)/hold_figures.log; exit 1; }
	@grep '^figures:' $(LOGS)/hold_figures.log | tee $(REPORTS)/hold_figures.rpt
