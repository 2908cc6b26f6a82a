# Our own timing checks on the sign-off outputs: flat timing across both levels, clock slew at every
# corner, and the hand-off timing views against the routed top

BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_OUT  ?= build/signoff
HANDOFF_DIR  ?= build/handoff
PARTITION_DIR ?= $(BUILD)/csp_ant
STA_EXE      ?= sta
STA_THREADS  ?= 4
STA_OUT      := $(BUILD)/sta

# The slow corner is timed for setup and hold, the fast one for hold (its setup is reported too).
FLAT_RUNS    ?= func:SS func:FF shift:SS shift:FF
SLEW_LEVELS  ?= csp_ant csp_top flat
SLEW_CORNERS ?= SS TT FF
VIEW_CORNERS ?= SS FF

STA_INPUTS = PLATFORM_DIR=$(PLATFORM_DIR) STA_THREADS=$(STA_THREADS) \
    FLAT_TOP_OUT=$(SIGNOFF_OUT)/csp_top FLAT_PARTITION_OUT=$(SIGNOFF_OUT)/csp_ant \
    SLEW_TOP_OUT=$(SIGNOFF_OUT)/csp_top SLEW_PARTITION_OUT=$(SIGNOFF_OUT)/csp_ant SLEW_PARTITION_VIEWS=$(BUILD)/csp_ant

# $(call sta_session,SCRIPT,LOG): one session, whose last line is its verdict
sta_session = $(STA_EXE) -no_init -no_splash -exit $(1) > $(2) 2>&1; status=$$?; tail -1 $(2); exit $$status

.PHONY: flat-timing clock-slew sta-selftest view-check view-selftest scan-enable-tree

# Each mode and corner is one session, STA_JOBS of them at a time. A failed session leaves no result,
# which fails the summary.
STA_JOBS      ?= 2
FLAT_SESSIONS := $(addprefix flat-session-,$(subst :,.,$(FLAT_RUNS)))
SLEW_SESSIONS := $(foreach level,$(SLEW_LEVELS),$(addprefix slew-session-$(level).,$(SLEW_CORNERS)))
.PHONY: $(FLAT_SESSIONS) $(SLEW_SESSIONS)

flat-timing:
	@mkdir -p $(STA_OUT) && rm -f $(STA_OUT)/flat_*
	@$(MAKE) --no-print-directory -j$(STA_JOBS) $(FLAT_SESSIONS)
	@$(STA_INPUTS) FLAT_REPORTS=$(STA_OUT) FLAT_RUNS="$(FLAT_RUNS)" \
	    $(call sta_session,scripts/flat_timing.tcl,$(STA_OUT)/flat_timing.log)

$(FLAT_SESSIONS): flat-session-%:
	@mode=$(word 1,$(subst ., ,$*)); corner=$(word 2,$(subst ., ,$*)); \
	    ( $(STA_INPUTS) FLAT_REPORTS=$(STA_OUT) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(call sta_session,scripts/flat_timing.tcl,$(STA_OUT)/flat_$${mode}_$${corner}.log) ) || true

# The top's scan-enable tree, timed flat in mode shift with the enable live at its port budget
# (tests/shift/top_live_enable.sdc). The top's own constraints hold the enable in shift, so this runs
# outside the sign-off; its latency and slew go into the integration notes. Each corner must time
# the tree and pass.
TREE_OUT      := $(STA_OUT)/tree
TREE_CORNERS  ?= SS FF
TREE_SESSIONS := $(addprefix tree-session-,$(TREE_CORNERS))
.PHONY: $(TREE_SESSIONS)
scan-enable-tree:
	@rm -rf $(TREE_OUT) && mkdir -p $(TREE_OUT)
	@$(MAKE) --no-print-directory -k -j$(STA_JOBS) $(TREE_SESSIONS)

$(TREE_SESSIONS): tree-session-%:
	@( $(STA_INPUTS) FLAT_REPORTS=$(TREE_OUT) FLAT_MODE=shift FLAT_CORNER=$* \
	    FLAT_SDC="constraints/csp_top.sdc tests/shift/top_live_enable.sdc" \
	    $(call sta_session,scripts/flat_timing.tcl,$(TREE_OUT)/flat_shift_$*.log) )
	@grep -qP '^scan_en\t' $(TREE_OUT)/flat_shift_$*.tsv \
	    || { echo "scan-enable-tree: the tree was not timed at $*"; exit 1; }

clock-slew:
	@mkdir -p $(STA_OUT) && rm -f $(STA_OUT)/slew_*
	@$(MAKE) --no-print-directory -j$(STA_JOBS) $(SLEW_SESSIONS)
	@$(STA_INPUTS) SLEW_REPORTS=$(STA_OUT) SLEW_RUNS="$(foreach level,$(SLEW_LEVELS),$(addprefix $(level):,$(SLEW_CORNERS)))" \
	    $(call sta_session,scripts/clock_slew.tcl,$(STA_OUT)/clock_slew.log)

$(SLEW_SESSIONS): slew-session-%:
	@level=$(word 1,$(subst ., ,$*)); corner=$(word 2,$(subst ., ,$*)); \
	    ( $(STA_INPUTS) SLEW_REPORTS=$(STA_OUT) SLEW_LEVEL=$$level SLEW_CORNER=$$corner \
	      $(call sta_session,scripts/clock_slew.tcl,$(STA_OUT)/slew_$${level}_$${corner}.log) ) || true

# Shift mode with the scan enable live against held, at each level and corner: no endpoint but the
# scan-enable pins may gain slack with it live.
COMPARE_RUNS ?= csp_ant:SS csp_ant:FF csp_top:SS csp_top:FF
compare_session = PLATFORM_DIR=$(PLATFORM_DIR) STA_THREADS=$(STA_THREADS) COMPARE_OUT=$$(dirname $(3)) \
    COMPARE_SIGNOFF=$(SIGNOFF_OUT)/$(1) COMPARE_PARTITION_VIEWS=$(BUILD)/csp_ant COMPARE_LEVEL=$(1) COMPARE_CORNER=$(2) \
    $(STA_EXE) -no_init -no_splash -exit tests/shift/scan_enable_compare.tcl > $(3) 2>&1
.PHONY: scan-enable-compare
scan-enable-compare:
	@mkdir -p $(STA_OUT)
	@status=0; \
	for run in $(COMPARE_RUNS); do \
	    level=$${run%%:*}; corner=$${run##*:}; log=$(STA_OUT)/compare_$${level}_$${corner}.log; \
	    $(call compare_session,$$level,$$corner,$$log); \
	    tail -1 $$log; tail -1 $$log | grep -q "^scan enable compare $$level $$corner PASS$$" || status=1; \
	done; exit $$status

# Planted cases, each of which must fail: a clock tightened by uncertainty in the flat run, the top's
# scan enable released with an input delay of nearly the shift period, so that the flat run times its
# tree and fails it, the hold uncertainty dropped for the live scan enable, and a partition netlist
# whose leaf clock buffer of 36 registers is a BUFx2.
SELFTEST_OUT  := $(STA_OUT)/selftest
SLEW_CASE_OUT := $(SELFTEST_OUT)/csp_ant
sta-selftest:
	@rm -rf $(SELFTEST_OUT) && mkdir -p $(SLEW_CASE_OUT)/layout $(SLEW_CASE_OUT)/parasitics
	@! ( $(STA_INPUTS) FLAT_REPORTS=$(SELFTEST_OUT) FLAT_MODE=func FLAT_CORNER=SS \
	    FLAT_SDC="constraints/csp_top.sdc tests/cases/flat_tight_clock.sdc" \
	    $(call sta_session,scripts/flat_timing.tcl,$(SELFTEST_OUT)/flat_func_SS.log) )
	@tail -1 $(SELFTEST_OUT)/flat_func_SS.rpt | grep -q '^flat timing func SS FAIL:.*setup -[0-9]' \
	    || { echo "sta-selftest: the tightened clock did not fail the flat timing on setup"; exit 1; }
	@! ( $(STA_INPUTS) FLAT_REPORTS=$(SELFTEST_OUT) FLAT_MODE=shift FLAT_CORNER=SS \
	    FLAT_SDC="constraints/csp_top.sdc tests/cases/flat_live_enable.sdc" \
	    $(call sta_session,scripts/flat_timing.tcl,$(SELFTEST_OUT)/flat_shift_SS.log) )
	@grep -q '^Scan-enable tree: [0-9]* pins' $(SELFTEST_OUT)/flat_shift_SS.rpt \
	    && tail -1 $(SELFTEST_OUT)/flat_shift_SS.rpt | grep -q '^flat timing shift SS FAIL:.*scan-enable tree slack below zero' \
	    || { echo "sta-selftest: the late live enable did not fail the flat timing's scan-enable tree"; exit 1; }
	@! ( COMPARE_PLANT=tests/cases/shift_looser_hold.sdc \
	    $(call compare_session,csp_ant,FF,$(SELFTEST_OUT)/compare_csp_ant_FF.log) )
	@tail -1 $(SELFTEST_OUT)/compare_csp_ant_FF.log | grep -q '^scan enable compare csp_ant FF FAIL' \
	    || { echo "sta-selftest: the loosened hold did not fail the scan-enable comparison"; exit 1; }
	@sed -f tests/cases/slew_weak_clock_buffer.sed $(SIGNOFF_OUT)/csp_ant/layout/final.v > $(SLEW_CASE_OUT)/layout/final.v
	@! cmp -s $(SLEW_CASE_OUT)/layout/final.v $(SIGNOFF_OUT)/csp_ant/layout/final.v \
	    || { echo "sta-selftest: the planted clock buffer is not in the partition's netlist"; exit 1; }
	@ln -s $(abspath $(SIGNOFF_OUT)/csp_ant/parasitics/FF.spef) $(SLEW_CASE_OUT)/parasitics/FF.spef
	@! ( $(STA_INPUTS) SLEW_REPORTS=$(SELFTEST_OUT) SLEW_PARTITION_OUT=$(SLEW_CASE_OUT) SLEW_LEVEL=csp_ant SLEW_CORNER=FF \
	    $(call sta_session,scripts/clock_slew.tcl,$(SELFTEST_OUT)/slew_csp_ant_FF.log) )
	@tail -1 $(SELFTEST_OUT)/slew_csp_ant_FF.rpt | grep -q '^clock slew csp_ant FF FAIL: [0-9]* pins over 60 ps' \
	    || { echo "sta-selftest: the weak clock buffer did not fail the clock slew"; exit 1; }
	@echo "sta-selftest: the four planted cases fail as they should"

# Hand-off views: each corner times the routed top, whose session writes the wrapper's constraints,
# and then the view in its wrapper. The summary compares the two port group by port group.
VIEW_INPUTS   = PLATFORM_DIR=$(PLATFORM_DIR) STA_THREADS=$(STA_THREADS) VIEW_TOP_OUT=$(SIGNOFF_OUT)/csp_top \
    VIEW_PARTITION_VIEWS=$(PARTITION_DIR) VIEW_HANDOFF=$(HANDOFF_DIR)/csp_top
VIEW_SESSIONS := $(addprefix view-session-,$(VIEW_CORNERS))
.PHONY: $(VIEW_SESSIONS)

view-check:
	@mkdir -p $(STA_OUT) && rm -rf $(STA_OUT)/view_*
	@$(MAKE) --no-print-directory -j$(STA_JOBS) $(VIEW_SESSIONS)
	@$(VIEW_INPUTS) VIEW_REPORTS=$(STA_OUT) VIEW_CORNERS="$(VIEW_CORNERS)" \
	    $(call sta_session,scripts/view_check.tcl,$(STA_OUT)/view_check.log)

$(VIEW_SESSIONS): view-session-%:
	@( $(VIEW_INPUTS) VIEW_REPORTS=$(STA_OUT) VIEW_SIDE=routed VIEW_CORNER=$* \
	   $(call sta_session,scripts/view_check.tcl,$(STA_OUT)/view_routed_$*.log) ) || true
	@( $(VIEW_INPUTS) VIEW_REPORTS=$(STA_OUT) VIEW_SIDE=view VIEW_CORNER=$* \
	   $(call sta_session,scripts/view_check.tcl,$(STA_OUT)/view_view_$*.log) ) || true

# Planted case, which must fail: a copy of the SS view whose setup arcs of the weight engine's
# inputs are 20 ps smaller, timed against the routed top at SS.
VIEW_CASE_OUT := $(STA_OUT)/planted_view
view-selftest:
	@rm -rf $(VIEW_CASE_OUT) && mkdir -p $(VIEW_CASE_OUT)/csp_top
	@$(PYTHON_EXE) tests/cases/make_view_case.py $(HANDOFF_DIR)/csp_top/csp_top_SS.lib $(VIEW_CASE_OUT)/csp_top/csp_top_SS.lib
	@( $(VIEW_INPUTS) VIEW_REPORTS=$(VIEW_CASE_OUT) VIEW_SIDE=routed VIEW_CORNER=SS \
	   $(call sta_session,scripts/view_check.tcl,$(VIEW_CASE_OUT)/view_routed_SS.log) ) || true
	@( $(VIEW_INPUTS) VIEW_REPORTS=$(VIEW_CASE_OUT) VIEW_HANDOFF=$(VIEW_CASE_OUT)/csp_top VIEW_SIDE=view VIEW_CORNER=SS \
	   $(call sta_session,scripts/view_check.tcl,$(VIEW_CASE_OUT)/view_view_SS.log) ) || true
	@! ( $(VIEW_INPUTS) VIEW_REPORTS=$(VIEW_CASE_OUT) VIEW_CORNERS=SS \
	    $(call sta_session,scripts/view_check.tcl,$(VIEW_CASE_OUT)/view_check.log) )
	@grep -q '^we_inputs  *SS  *setup .* FAIL$$' $(VIEW_CASE_OUT)/view_check.rpt \
	    && tail -1 $(VIEW_CASE_OUT)/view_check.rpt | grep -q '^view check FAIL:.*we_inputs SS setup: view +[0-9.]* ps' \
	    || { echo "view-selftest: the planted view did not fail the view check on the weight engine's inputs"; exit 1; }
	@echo "view-selftest: the planted view fails as it should"
