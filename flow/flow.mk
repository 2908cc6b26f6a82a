# Layout flow: synthesis, floorplan, grid, scan swap and placement, one level at a time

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

# Per level: the top takes the placed partition as a hard macro.
ifeq ($(LEVEL),csp_top)
FLOORPLAN_TCL := flow/floorplan_top.tcl
PARTITION_VIEWS := $(BUILD)/csp_ant/csp_ant.lef $(BUILD)/csp_ant/csp_ant_$(SIGNOFF_CORNER).lib
export SYNTH_BLACKBOXES := csp_ant
export PARTITION_LEF := $(abspath $(BUILD)/csp_ant/csp_ant.lef)
export PARTITION_LIB := $(abspath $(BUILD)/csp_ant/csp_ant_$(SIGNOFF_CORNER).lib)
else
FLOORPLAN_TCL := flow/floorplan_ant.tcl
endif

RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_FILELIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]')
CONSTRAINTS = constraints/$(LEVEL).sdc constraints/grade.tcl
FLOW_COMMON = flow/common.tcl flow/$(LEVEL).vars.tcl $(CONSTRAINTS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan power scan place abstract views check-floorplan place-ci equiv flow-selftest

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/2_1_floorplan.odb
power: $(RESULTS)/2_2_power.odb
scan: $(RESULTS)/2_3_scan.odb
place: $(RESULTS)/3_place.odb
abstract: $(RESULTS)/$(LEVEL).lef

# Synthesis
$(RESULTS)/synth.v: $(RTL_FILELIST) $(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl
	@mkdir -p $(LOGS)
	$(call synth_run,$(LEVEL),$(RTL_FILELIST),$(RESULTS)) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@! grep -E '$(SYNTH_LOG_FAIL)' $(LOGS)/1_synth.log

# Floorplan: outline, rows, banks and pins
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/synth.v $(FLOORPLAN_TCL) $(wildcard flow/$(LEVEL)*.pins) $(FLOW_COMMON) $(PARTITION_VIEWS)
	$(call pnr_run,$(FLOORPLAN_TCL),$(LOGS)/2_1_floorplan.log) || { tail -20 $(LOGS)/2_1_floorplan.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/2_1_floorplan.log

# Taps and power grid
$(RESULTS)/2_2_power.odb: $(RESULTS)/2_1_floorplan.odb flow/power.tcl flow/pdn_$(subst csp_,,$(LEVEL)).tcl $(FLOW_COMMON)
	$(call pnr_run,flow/power.tcl,$(LOGS)/2_2_power.log) || { tail -20 $(LOGS)/2_2_power.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/2_2_power.log

# Scan flops
$(RESULTS)/2_3_scan.odb: $(RESULTS)/2_2_power.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call pnr_run,flow/scan_swap.tcl,$(LOGS)/2_3_scan.log) || { tail -20 $(LOGS)/2_3_scan.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/2_3_scan.log

# Placement and placed timing
$(RESULTS)/3_place.odb: $(RESULTS)/2_3_scan.odb flow/place.tcl $(FLOW_COMMON)
	$(call pnr_run,flow/place.tcl,$(LOGS)/3_place.log) || { tail -20 $(LOGS)/3_place.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/3_place.log
	@grep -E '^(tns|worst slack)' $(LOGS)/3_place.log

# Placed abstract of a partition for the top
$(RESULTS)/$(LEVEL).lef: $(RESULTS)/3_place.odb flow/abstract.tcl
	$(call pnr_run,flow/abstract.tcl,$(LOGS)/4_abstract.log) || { tail -20 $(LOGS)/4_abstract.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/4_abstract.log

# Timing views of a partition, one corner a session
VIEW_ROLES := SS:slow FF:fast TT:typical
$(RESULTS)/$(LEVEL)_%.lib: $(RESULTS)/3_place.odb flow/views.tcl $(FLOW_COMMON)
	SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(lastword $(subst :, ,$(filter $*:%,$(VIEW_ROLES)))) \
	    $(call pnr_run,flow/views.tcl,$(LOGS)/4_views_$*.log) || { tail -20 $(LOGS)/4_views_$*.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAIL)' $(LOGS)/4_views_$*.log

views: $(foreach corner,SS FF TT,$(RESULTS)/$(LEVEL)_$(corner).lib)

# The top's partition views come from the partition's own run.
ifeq ($(LEVEL),csp_top)
$(PARTITION_VIEWS) &: FORCE
	$(MAKE) LEVEL=csp_ant BUILD=$(BUILD) abstract views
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

# For CI: the flow through placement, its log checks and the floorplan check
place-ci: check-floorplan

# Equivalence of the placed netlist with the RTL
equiv: $(RESULTS)/3_place.odb
	$(call equiv_run,$(LEVEL),$(RTL_FILELIST),$(RESULTS)/3_place.odb,$(RESULTS)/equiv)

# The flow's own checks, each seen to fail on a planted fault
SELFTEST := $(RESULTS)/selftest
flow-selftest: $(RESULTS)/3_place.odb flow/tests/break_placed.tcl flow/tests/broken.sdc flow/tests/timing_broken.tcl
	rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	$(call pnr_run,flow/tests/break_placed.tcl,$(SELFTEST)/break.log) || { tail -20 $(SELFTEST)/break.log; exit 1; }
	! CHECK_SCOPE=placed CHECK_DEF=$(SELFTEST)/broken.def CHECK_REPORT=$(SELFTEST)/check_placed.rpt \
	    $(call pnr_run,flow/check_floorplan.tcl,$(SELFTEST)/check_placed.log)
	@for item in macros keep-outs pins supply; do \
	    grep -q "^FAIL $$item " $(SELFTEST)/check_placed.rpt || { echo "selftest: $$item fault not caught"; exit 1; }; done
	! $(call pnr_run,flow/tests/timing_broken.tcl,$(SELFTEST)/timing.log)
	@grep -qE '$(PNR_LOG_FAIL)' $(SELFTEST)/timing.log || { echo "selftest: unmatched constraint not caught"; exit 1; }
	@grep -q 'unconstrained' $(SELFTEST)/timing.log || { echo "selftest: unconstrained endpoint not caught"; exit 1; }
	@grep '^FAIL' $(SELFTEST)/check_placed.rpt
	@echo "selftest: every planted fault was caught"
