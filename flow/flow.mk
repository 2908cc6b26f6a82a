# Layout flow from synthesis to GDS, one level at a time

BUILD        ?= build
LEVEL        ?= csp_ant
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILELIST ?= rtl/$(LEVEL).f
RESULTS      := $(BUILD)/$(LEVEL)
LOGS         := $(RESULTS)/logs
REPORTS      := $(RESULTS)/reports

export PLATFORM_DIR LEVEL
export RESULTS_DIR := $(RESULTS)

# The layout is timed in the main mode at the slow corner, through the sign-off SDC.
export SIGNOFF_MODE   ?= func
export SIGNOFF_CORNER ?= SS
export SIGNOFF_ROLE   ?= slow

# Cells that may have no layout in the GDS: the banks, whose kit views are abstract only
GDS_ALLOW_EMPTY ?= fakeram_.*

# Setup and hold are repaired at the slow and the fast corner together from the clock tree on.
REPAIR_CORNERS ?= SS FF

# Per level: the top takes the placed partition as a hard macro.
ifeq ($(LEVEL),csp_top)
FLOORPLAN_TCL := flow/floorplan_top.tcl
PARTITION_VIEWS := $(BUILD)/csp_ant/csp_ant.lef $(BUILD)/csp_ant/csp_ant_$(SIGNOFF_CORNER).lib
export SYNTH_BLACKBOXES := csp_ant
export PARTITION_LEF := $(abspath $(BUILD)/csp_ant/csp_ant.lef)
export PARTITION_LIB := $(abspath $(BUILD)/csp_ant/csp_ant_$(SIGNOFF_CORNER).lib)
GDS_EXTRA_LEFS := $(PARTITION_LEF)
GDS_EXTRA_FILES := $(abspath $(BUILD)/csp_ant/6_final.gds)
# The scan enable's live budget in shift mode, which the top's ECO repairs hold against
ECO_SDC := tests/shift/top_live_enable.sdc flow/csp_top_scan_enable_early.sdc
else
FLOORPLAN_TCL := flow/floorplan_ant.tcl
endif

RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_FILELIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]')
CONSTRAINTS = constraints/$(LEVEL).sdc constraints/grade.tcl
FLOW_COMMON = flow/common.tcl flow/$(LEVEL).vars.tcl $(CONSTRAINTS)

# Stages depend on the content of their sources, not on their dates: each source has a hash file
# that is rewritten only when the hash changes, so a checkout or a touched file redoes nothing.
STAMPS := $(BUILD)/stamps
stamped = $(patsubst %,$(STAMPS)/%.sha256,$(1))
.PHONY: FORCE_STAMP
$(STAMPS)/%.sha256: % FORCE_STAMP
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.DELETE_ON_ERROR:
.PRECIOUS: $(STAMPS)/%.sha256
.PHONY: synth floorplan power scan place cts grt route eco final netlist abstract views handoff check-floorplan check-final place-ci equiv flow-selftest trunk-share

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/2_1_floorplan.odb
power: $(RESULTS)/2_2_power.odb
scan: $(RESULTS)/2_3_scan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_3_eco.odb
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
netlist: $(RESULTS)/6_final.v
abstract: $(RESULTS)/$(LEVEL).lef

# Synthesis
$(RESULTS)/synth.v: $(call stamped,$(RTL_FILELIST) $(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl)
	@mkdir -p $(LOGS)
	$(call synth_run,$(LEVEL),$(RTL_FILELIST),$(RESULTS)) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@! grep -E '$(SYNTH_LOG_FAIL)' $(LOGS)/1_synth.log

# Floorplan: outline, rows, banks and pins
$(RESULTS)/2_1_floorplan.odb: $(call stamped,$(RESULTS)/synth.v $(FLOORPLAN_TCL) $(wildcard flow/$(LEVEL)*.pins) $(FLOW_COMMON) $(PARTITION_VIEWS))
	$(call pnr_run,$(FLOORPLAN_TCL),$(LOGS)/2_1_floorplan.log) || { tail -20 $(LOGS)/2_1_floorplan.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/2_1_floorplan.log

# Taps and power grid
$(RESULTS)/2_2_power.odb: $(RESULTS)/2_1_floorplan.odb $(call stamped,flow/power.tcl flow/pdn_$(subst csp_,,$(LEVEL)).tcl $(FLOW_COMMON))
	$(call pnr_run,flow/power.tcl,$(LOGS)/2_2_power.log) || { tail -20 $(LOGS)/2_2_power.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/2_2_power.log

# Scan flops
$(RESULTS)/2_3_scan.odb: $(RESULTS)/2_2_power.odb $(call stamped,flow/scan_swap.tcl $(FLOW_COMMON))
	$(call pnr_run,flow/scan_swap.tcl,$(LOGS)/2_3_scan.log) || { tail -20 $(LOGS)/2_3_scan.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/2_3_scan.log

# Placement and placed timing
$(RESULTS)/3_place.odb: $(RESULTS)/2_3_scan.odb $(call stamped,flow/place.tcl flow/scan_stitch.tcl flow/timing.tcl $(FLOW_COMMON))
	$(call pnr_run,flow/place.tcl,$(LOGS)/3_place.log) || { tail -20 $(LOGS)/3_place.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/3_place.log
	@grep -E '^(tns|worst slack)' $(LOGS)/3_place.log

# Clock tree, then setup and hold repair at both corners
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamped,flow/cts.tcl flow/timing.tcl $(FLOW_COMMON))
	FLOW_CORNERS="$(REPAIR_CORNERS)" $(call pnr_run,flow/cts.tcl,$(LOGS)/4_cts.log) || { tail -20 $(LOGS)/4_cts.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/4_cts.log
	@grep -E '^(tns|worst slack|corner)' $(LOGS)/4_cts.log

# Global route, repair on its parasitics and antennas
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamped,flow/global_route.tcl flow/timing.tcl $(FLOW_COMMON))
	FLOW_CORNERS="$(REPAIR_CORNERS)" $(call pnr_run,flow/global_route.tcl,$(LOGS)/5_1_grt.log) || { tail -20 $(LOGS)/5_1_grt.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/5_1_grt.log
	@grep -E '^(tns|worst slack|corner)' $(LOGS)/5_1_grt.log

# Detailed route
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(call stamped,flow/detail_route.tcl flow/timing.tcl $(FLOW_COMMON))
	FLOW_CORNERS="$(REPAIR_CORNERS)" $(call pnr_run,flow/detail_route.tcl,$(LOGS)/5_2_route.log) || { tail -20 $(LOGS)/5_2_route.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/5_2_route.log
	@grep -E '^(tns|worst slack|corner|drc)' $(LOGS)/5_2_route.log

# Post-route ECO: repair on the extracted parasitics, the changes routed incrementally
$(RESULTS)/5_3_eco.odb: $(RESULTS)/5_2_route.odb $(call stamped,flow/eco.tcl flow/timing.tcl $(FLOW_COMMON) $(ECO_SDC))
	FLOW_CORNERS="$(REPAIR_CORNERS)" $(call pnr_run,flow/eco.tcl,$(LOGS)/5_3_eco.log) || { tail -20 $(LOGS)/5_3_eco.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/5_3_eco.log
	@grep -E '^(eco:|drc)' $(LOGS)/5_3_eco.log | grep -v -E '^eco: (added|resized) '

# Fill, final database and DEF, GDS merged from the kit's cells
$(RESULTS)/6_final.odb: $(RESULTS)/5_3_eco.odb $(call stamped,flow/final.tcl $(FLOW_COMMON))
	$(call pnr_run,flow/final.tcl,$(LOGS)/6_final.log) || { tail -20 $(LOGS)/6_final.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/6_final.log

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(call stamped,flow/gds_merge.py) $(GDS_EXTRA_FILES)
	klayout -zz -r flow/gds_merge.py -rd def_file=$(RESULTS)/6_final.def -rd output=$@ -rd platform_dir=$(PLATFORM_DIR) \
	    -rd extra_lefs="$(GDS_EXTRA_LEFS)" -rd extra_gds="$(GDS_EXTRA_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@grep '^gds merge' $(LOGS)/6_gds.log

# Routed gate netlist
$(RESULTS)/6_final.v: $(RESULTS)/6_final.odb $(call stamped,flow/netlist.tcl $(FLOW_COMMON))
	$(call pnr_run,flow/netlist.tcl,$(LOGS)/6_netlist.log) || { tail -20 $(LOGS)/6_netlist.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/6_netlist.log

# Share of the clock trunks' wire on their layers, from the routed DEF
TRUNK_LAYERS ?= $(if $(filter csp_top,$(LEVEL)),M6$(comma)M7,M5$(comma)M6)
trunk-share: $(RESULTS)/6_final.odb flow/trunk_share.py
	@mkdir -p $(REPORTS)
	python3 flow/trunk_share.py $(RESULTS)/6_final.def --layers $(TRUNK_LAYERS) --min-share 0.90 > $(REPORTS)/trunk_share.rpt; \
	  status=$$?; cat $(REPORTS)/trunk_share.rpt; exit $$status

# Routed abstract: the partition's for the top, the top's for the SoC
$(RESULTS)/$(LEVEL).lef: $(RESULTS)/6_final.odb $(call stamped,flow/abstract.tcl flow/$(LEVEL).vars.tcl)
	$(call pnr_run,flow/abstract.tcl,$(LOGS)/4_abstract.log) || { tail -20 $(LOGS)/4_abstract.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/4_abstract.log

# Timing views of a routed level, one corner a session. The top's are for hand-off alone, so they
# are written on the sign-off's parasitics of its whole run.
VIEW_ROLES := SS:slow FF:fast TT:typical
SIGNOFF_OUT ?= build/signoff
ifeq ($(LEVEL),csp_top)
view_spef = $(SIGNOFF_OUT)/csp_top/parasitics/$(1).spef
$(call view_spef,%):
	@echo "views: the top's views need the sign-off's parasitics at $@ (make signoff-top first)"; exit 1
endif
$(RESULTS)/$(LEVEL)_%.lib: $(RESULTS)/6_final.odb $(call stamped,flow/views.tcl $(FLOW_COMMON) $(call view_spef,%))
	SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(lastword $(subst :, ,$(filter $*:%,$(VIEW_ROLES)))) VIEW_SPEF=$(call view_spef,$*) \
	    $(call pnr_run,flow/views.tcl,$(LOGS)/4_views_$*.log) || { tail -20 $(LOGS)/4_views_$*.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/4_views_$*.log

views: $(foreach corner,SS FF TT,$(RESULTS)/$(LEVEL)_$(corner).lib)

# Hand-off views of a routed level: GDS, abstract, timing views at each corner, netlist,
# parasitics and the constraints of each mode
HANDOFF := $(BUILD)/handoff/$(LEVEL)
handoff: $(RESULTS)/6_final.gds $(RESULTS)/$(LEVEL).lef views $(RESULTS)/6_final.v $(call stamped,flow/handoff.tcl $(FLOW_COMMON))
	@mkdir -p $(HANDOFF)
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) $(call pnr_run,flow/handoff.tcl,$(LOGS)/7_handoff_$$mode.log) \
	        || { tail -20 $(LOGS)/7_handoff_$$mode.log; exit 1; }; \
	    ! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/7_handoff_$$mode.log || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(LEVEL).v
	cp $(RESULTS)/$(LEVEL).lef $(RESULTS)/$(LEVEL)_SS.lib $(RESULTS)/$(LEVEL)_TT.lib $(RESULTS)/$(LEVEL)_FF.lib $(HANDOFF)/
	cp flow/$(LEVEL)*.pins $(HANDOFF)/
	ls -l $(HANDOFF)

# The top's partition views come from the partition's own run.
ifeq ($(LEVEL),csp_top)
$(PARTITION_VIEWS) $(GDS_EXTRA_FILES) &: FORCE
	$(MAKE) LEVEL=csp_ant BUILD=$(BUILD) final abstract views
FORCE:
endif

# Floorplan and scan targets: utilization on the first scan netlist, the rest on the placed design
check-floorplan: $(RESULTS)/3_place.odb flow/check_floorplan.tcl
	@mkdir -p $(REPORTS)
	CHECK_SCOPE=scan CHECK_DEF=$(RESULTS)/2_3_scan.def CHECK_REPORT=$(REPORTS)/check_scan.rpt \
	    $(call pnr_run,flow/check_floorplan.tcl,$(LOGS)/check_scan.log) || { tail -20 $(LOGS)/check_scan.log; exit 1; }
	CHECK_SCOPE=placed CHECK_DEF=$(RESULTS)/3_place.def CHECK_REPORT=$(REPORTS)/check_placed.rpt \
	    $(call pnr_run,flow/check_floorplan.tcl,$(LOGS)/check_placed.log) || { tail -20 $(LOGS)/check_placed.log; exit 1; }
	@cat $(REPORTS)/check_scan.rpt $(REPORTS)/check_placed.rpt

# Vt mix of the routed design, after every repair
check-final: $(RESULTS)/6_final.odb flow/check_floorplan.tcl
	@mkdir -p $(REPORTS)
	CHECK_SCOPE=final CHECK_DEF=$(RESULTS)/6_final.def CHECK_REPORT=$(REPORTS)/check_final.rpt \
	    $(call pnr_run,flow/check_floorplan.tcl,$(LOGS)/check_final.log) || { tail -20 $(LOGS)/check_final.log; exit 1; }
	@cat $(REPORTS)/check_final.rpt

# For CI: the flow through placement, its log checks and the floorplan check
place-ci: check-floorplan

# Equivalence of a stage's netlist with the RTL (default: placement; EQUIV_STAGE=5_2_route for the routed one)
EQUIV_STAGE ?= 3_place
equiv: $(RESULTS)/$(EQUIV_STAGE).odb
	$(call equiv_run,$(LEVEL),$(RTL_FILELIST),$(RESULTS)/$(EQUIV_STAGE).odb,$(RESULTS)/equiv)

# The flow's own checks, each seen to fail on a planted fault
SELFTEST := $(RESULTS)/selftest
flow-selftest: $(RESULTS)/3_place.odb flow/tests/break_placed.tcl flow/tests/break_outline.tcl flow/tests/broken.sdc \
    flow/tests/timing_broken.tcl flow/trunk_share.py flow/tests/trunk_low.def
	rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	$(call pnr_run,flow/tests/break_outline.tcl,$(SELFTEST)/outline.log) || { tail -20 $(SELFTEST)/outline.log; exit 1; }
	! CHECK_SCOPE=scan CHECK_DEF=$(SELFTEST)/outline.def CHECK_REPORT=$(SELFTEST)/check_scan.rpt \
	    $(call pnr_run,flow/check_floorplan.tcl,$(SELFTEST)/check_scan.log)
	@grep -q "^FAIL utilization " $(SELFTEST)/check_scan.rpt || { echo "selftest: utilization fault not caught"; exit 1; }
	$(call pnr_run,flow/tests/break_placed.tcl,$(SELFTEST)/break.log) || { tail -20 $(SELFTEST)/break.log; exit 1; }
	! CHECK_SCOPE=placed CHECK_DEF=$(SELFTEST)/broken.def CHECK_REPORT=$(SELFTEST)/check_placed.rpt \
	    $(call pnr_run,flow/check_floorplan.tcl,$(SELFTEST)/check_placed.log)
	@for item in macros keep-outs pins supply chains aspect vt-mix; do \
	    grep -q "^FAIL $$item " $(SELFTEST)/check_placed.rpt || { echo "selftest: $$item fault not caught"; exit 1; }; done
	! $(call pnr_run,flow/tests/timing_broken.tcl,$(SELFTEST)/timing.log)
	@grep -qE '$(PNR_LOG_FAIL)' $(SELFTEST)/timing.log || { echo "selftest: unmatched constraint not caught"; exit 1; }
	@grep -q 'unconstrained' $(SELFTEST)/timing.log || { echo "selftest: unconstrained endpoint not caught"; exit 1; }
	! python3 flow/trunk_share.py flow/tests/trunk_low.def > $(SELFTEST)/trunk.log
	@grep -q '^trunk share FAIL' $(SELFTEST)/trunk.log || { echo "selftest: low trunk share not caught"; exit 1; }
	@grep '^FAIL' $(SELFTEST)/check_scan.rpt $(SELFTEST)/check_placed.rpt
	@cat $(SELFTEST)/trunk.log
	@echo "selftest: every planted fault was caught"
