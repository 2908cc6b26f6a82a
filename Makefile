# Channel sounding processor: build entry points (see tools/README.rst for the tools behind each step)

include tools/tools.mk
include flow/flow.mk
include tests/scan/scan.mk
include scripts/sta.mk
include scripts/margin.mk
include scripts/hold.mk

SIGNOFF_JOBS ?= 8
PYTHON_EXE   ?= /opt/eda/bin/python3
CHECKS_OUT   := $(BUILD)/signoff-ci

.PHONY: integration-figures ci ci-layout ci-function ci-flow ci-early bench-ant bench-top mutants-top early-ant early-top \
    picture xcheck check-m7

# CI: the tools' presence, then side by side sign-off's lock, design, bench, coverage and mutant checks
# at both levels, the four-state reset check, and the layout checks: the partition's flow through
# placement with its equivalence and floorplan checks and their planted faults, then the early
# constraint checks. The layout checks share the partition's build, so they run in order.
# The top's mutant check is the longest part, so it has a sign-off run of its own that starts at once.
# In one run with the top's bench and coverage checks it waited about five minutes for their two
# builds of the bench, which hold eight jobs between them. The other parts finish well inside it, so
# they take fewer jobs and threads.
CI_ANT_JOBS       ?= 4
CI_TOP_JOBS       ?= 8
CI_LAYOUT_THREADS ?= 4

ci: tools-check
	$(MAKE) -j5 mutants-top bench-top bench-ant xcheck ci-layout

ci-layout:
	$(MAKE) THREADS=$(CI_LAYOUT_THREADS) SIGNOFF_JOBS=$(CI_LAYOUT_THREADS) ci-flow
	$(MAKE) THREADS=$(CI_LAYOUT_THREADS) SIGNOFF_JOBS=$(CI_LAYOUT_THREADS) ci-early

ci-function: bench-ant bench-top mutants-top xcheck

bench-ant:
	signoff run signoff/csp_ant.toml --only lock,design,bench,coverage,mutants --out $(CHECKS_OUT)/csp_ant -j $(CI_ANT_JOBS)

bench-top:
	signoff run signoff/csp_top.toml --only lock,design,bench,coverage --out $(CHECKS_OUT)/csp_top -j $(CI_TOP_JOBS)

mutants-top:
	signoff run signoff/csp_top.toml --only mutants --out $(CHECKS_OUT)/csp_top.mutants -j $(CI_TOP_JOBS)

ci-flow:
	$(MAKE) LEVEL=csp_ant place-ci flow-selftest
	$(MAKE) LEVEL=csp_ant equiv

ci-early: early-ant early-top

early-ant:
	$(MAKE) LEVEL=csp_ant place
	signoff run signoff/csp_ant.toml --early $(BUILD)/csp_ant/3_place.def --out $(CHECKS_OUT)/csp_ant.early -j $(SIGNOFF_JOBS)

early-top:
	$(MAKE) LEVEL=csp_ant abstract views
	$(MAKE) LEVEL=csp_top synth
	signoff run signoff/csp_top.toml --early $(BUILD)/csp_top/synth.v --out $(CHECKS_OUT)/csp_top.early -j $(SIGNOFF_JOBS)

# Whole sign-off, outside CI: both levels rebuilt from their sources to GDS, the sign-off command
# at each level (the partition first, since the top's levels and ir checks read its run), then the
# project's own checks and the hand-off views. The own checks on the layouts run beside the top's
# sign-off; the hand-off views, whose top timing views take the sign-off's parasitics, and the timing
# checks, which read its outputs, follow it. Every part runs even
# when another fails, and the target fails unless both levels give SIGNOFF PASS and every own check
# passes. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff layouts signoff-ant signoff-top own-checks own-checks-layout own-checks-timing handoff-all
signoff:
	$(MAKE) layouts
	@status=0; \
	$(MAKE) -k signoff-ant || status=1; \
	$(MAKE) -k -j2 signoff-top own-checks-layout || status=1; \
	$(MAKE) -k handoff-all || status=1; \
	$(MAKE) -k own-checks-timing || status=1; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

layouts:
	$(MAKE) LEVEL=csp_ant final netlist
	$(MAKE) LEVEL=csp_top final netlist abstract
	$(MAKE) signoff/csp_top.bumps.toml

signoff-ant signoff-top: signoff-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/csp_$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/csp_$*.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|ERROR) ' $(BUILD)/signoff/csp_$*.log; tail -1 $(BUILD)/signoff/csp_$*.log; \
	    [ $$status -eq 0 ] && tail -1 $(BUILD)/signoff/csp_$*.log | grep -q '^SIGNOFF PASS'

own-checks: own-checks-layout own-checks-timing

own-checks-layout: xcheck check-m7 scan-check
	$(MAKE) -k LEVEL=csp_ant check-floorplan check-final trunk-share
	$(MAKE) -k LEVEL=csp_top check-floorplan check-final trunk-share

# The flat timing and its planted cases side by side, then the clock slew, the shift mode's
# comparison with the scan enable live and held, the top's scan-enable tree timed live, the flow's
# view of that tree against the flat one, and the top's hand-off views against the routed top
own-checks-timing:
	@status=0; \
	$(MAKE) -k -j2 flat-timing sta-selftest || status=1; \
	$(MAKE) -k clock-slew || status=1; \
	$(MAKE) -k scan-enable-compare || status=1; \
	$(MAKE) -k scan-enable-tree || status=1; \
	$(MAKE) -k scan-enable-correlation || status=1; \
	$(MAKE) -k -j2 view-check view-selftest || status=1; exit $$status

handoff-all:
	$(MAKE) LEVEL=csp_ant handoff
	$(MAKE) LEVEL=csp_top handoff

# Layout picture of a level at one stage (default: placement; PICTURE_STAGE=6_final for the routed layout)
PICTURE_STAGE ?= 3_place
picture: $(RESULTS)/$(PICTURE_STAGE).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/$(PICTURE_STAGE).def PICTURE_PNG=$(REPORTS)/$(PICTURE_STAGE).png \
	    PICTURE_LEFS="$(if $(filter csp_top,$(LEVEL)),$(PARTITION_LEF))" openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# Four-state check that no control output is unknown after reset, and that it fails without a reset
XCHECK_FILES := tests/models/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64_model.sv tests/xcheck/csp_top_xcheck_tb.sv
xcheck:
	@mkdir -p $(BUILD)/xcheck
	$(call sim_run,rtl/csp_top.f,$(XCHECK_FILES),csp_top_xcheck_tb,,$(BUILD)/xcheck/reset.log)
	@grep -q '^XCHECK PASS' $(BUILD)/xcheck/reset.log || { tail -20 $(BUILD)/xcheck/reset.log; exit 1; }
	! $(call sim_run,rtl/csp_top.f,$(XCHECK_FILES),csp_top_xcheck_tb,+skip_reset,$(BUILD)/xcheck/no_reset.log)
	@grep -q '^XCHECK FAIL' $(BUILD)/xcheck/no_reset.log || { echo "xcheck: the run without reset did not fail"; exit 1; }
	@echo "xcheck: no control output unknown after reset; without reset the check fails as it should"

# Figures of the integration notes from one whole run's outputs: RUN names the run in runs/, and
# COMMIT the commit that it ran on, if not the present one
integration-figures:
	@[ -n "$(RUN)" ] || { echo "integration-figures: name the run, as RUN=rNN"; exit 1; }
	python3 scripts/integration_figures.py --run "$(RUN)" --commit $(or $(COMMIT),$$(git rev-parse --short HEAD)) \
	    --signoff $(SIGNOFF_OUT) --sta $(STA_OUT) --tree $(TREE_OUT) --scan $(SCAN_OUT) doc/integration_figures.rst

# IR feed points of the top for sign-off, from its routed grid
signoff/csp_top.bumps.toml: $(BUILD)/csp_top/6_final.def scripts/gen_bump_sources.py
	python3 scripts/gen_bump_sources.py $< $@

# Reserved M7 tracks in the top's GDS and in its abstract, whose M7 must also cover the GDS's. Each
# check must fail on its planted case: a wire on a reserved track, an abstract with the whole of M7
# blocked, and one whose strips leave that wire uncovered.
M7_CHECK := $(PYTHON_EXE) scripts/check_m7_tracks.py --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
M7_CASES := $(BUILD)/csp_top/m7_case
check-m7: $(BUILD)/csp_top/6_final.gds $(BUILD)/csp_top/csp_top.lef scripts/check_m7_tracks.py tests/cases/make_m7_case.py \
    tests/cases/make_m7_lef_case.py
	@mkdir -p $(BUILD)/csp_top/reports
	$(M7_CHECK) $< $(BUILD)/csp_top/reports/m7_tracks.rpt
	$(M7_CHECK) --layout $< $(BUILD)/csp_top/csp_top.lef $(BUILD)/csp_top/reports/m7_abstract.rpt
	$(PYTHON_EXE) tests/cases/make_m7_case.py $(M7_CASES).gds
	$(PYTHON_EXE) tests/cases/make_m7_lef_case.py whole $(M7_CASES)_whole.lef
	$(PYTHON_EXE) tests/cases/make_m7_lef_case.py strips $(M7_CASES)_strips.lef
	! $(M7_CHECK) $(M7_CASES).gds > $(BUILD)/csp_top/reports/m7_case.rpt
	@grep -q 'reserved M7 tracks FAIL' $(BUILD)/csp_top/reports/m7_case.rpt || { echo "check-m7: the planted wire was not caught"; exit 1; }
	! $(M7_CHECK) --layout $(M7_CASES).gds $(M7_CASES)_whole.lef > $(BUILD)/csp_top/reports/m7_case_whole.rpt
	@grep -q '^too close: [1-9]' $(BUILD)/csp_top/reports/m7_case_whole.rpt || { echo "check-m7: the whole M7 obstruction was not caught"; exit 1; }
	! $(M7_CHECK) --layout $(M7_CASES).gds $(M7_CASES)_strips.lef > $(BUILD)/csp_top/reports/m7_case_strips.rpt
	@grep -q 'outside OBS and PIN: [1-9]' $(BUILD)/csp_top/reports/m7_case_strips.rpt || { echo "check-m7: the uncovered wire was not caught"; exit 1; }
	@grep -h -e '^too close' -e '^M7 shapes of' -e '^reserved M7 tracks' $(BUILD)/csp_top/reports/m7_case_whole.rpt $(BUILD)/csp_top/reports/m7_case_strips.rpt
