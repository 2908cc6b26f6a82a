# Correlation of the flow's timing, under each parasitic model that it repairs with, against the
# sign-off's timing of the same routed layout, endpoint by endpoint

# CORRELATION_BUILD holds LEVEL/STAGE.odb and, for the top, the partition's views in csp_ant/.
CORRELATION_BUILD   ?= $(BUILD)
CORRELATION_STAGE   ?= 6_final
CORRELATION_MODELS  ?= placement global_route global_route_fresh extracted signoff
CORRELATION_RUNS    ?= FF:min SS:max
CORRELATION_JOBS    ?= 2
CORRELATION_THREADS ?= 4
CORRELATION_OUT     := $(BUILD)/margin/$(LEVEL)

CORRELATION_SESSIONS := $(foreach run,$(CORRELATION_RUNS),$(foreach model,$(CORRELATION_MODELS),\
    margin-session-$(word 1,$(subst :, ,$(run))).$(word 2,$(subst :, ,$(run))).$(model)))
CORRELATION_ROLES    := SS:slow TT:typical FF:fast
correlation_partition = $(if $(filter csp_top,$(LEVEL)),\
    PARTITION_LEF=$(abspath $(CORRELATION_BUILD)/csp_ant/csp_ant.lef) \
    PARTITION_LIB=$(abspath $(CORRELATION_BUILD)/csp_ant/csp_ant_$(1).lib))

.PHONY: margin-correlation margin-selftest $(CORRELATION_SESSIONS)

# Sessions two at a time, then the join. A failed session leaves no table, which fails the join.
margin-correlation:
	@rm -rf $(CORRELATION_OUT) && mkdir -p $(CORRELATION_OUT)
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(CORRELATION_JOBS) $(CORRELATION_SESSIONS) || status=1; \
	$(PYTHON_EXE) scripts/margin_correlation.py --level $(LEVEL) --signoff $(SIGNOFF_OUT) --sessions $(CORRELATION_OUT) \
	    --stage $(CORRELATION_STAGE) --models "$(CORRELATION_MODELS)" --runs "$(CORRELATION_RUNS)" \
	    --report $(CORRELATION_OUT)/margin_correlation.rpt || status=1; \
	exit $$status

$(CORRELATION_SESSIONS): THREADS = $(CORRELATION_THREADS)
$(CORRELATION_SESSIONS): margin-session-%:
	@corner=$(word 1,$(subst ., ,$*)); delay=$(word 2,$(subst ., ,$*)); model=$(word 3,$(subst ., ,$*)); \
	log=$(CORRELATION_OUT)/$${corner}_$${model}.log; \
	RESULTS_DIR=$(abspath $(CORRELATION_BUILD)/$(LEVEL)) FLOW_CORNERS=$$corner SIGNOFF_CORNER=$$corner SIGNOFF_MODE=func \
	    SIGNOFF_ROLE=$(lastword $(subst :, ,$(filter $(word 1,$(subst ., ,$*)):%,$(CORRELATION_ROLES)))) \
	    $(call correlation_partition,$(word 1,$(subst ., ,$*))) \
	    CORRELATION_STAGE=$(CORRELATION_STAGE) CORRELATION_MODEL=$$model CORRELATION_DELAY=$$delay \
	    CORRELATION_SPEF=$(abspath $(SIGNOFF_OUT)/$(LEVEL)/parasitics/$${corner}.spef) \
	    CORRELATION_TSV=$(abspath $(CORRELATION_OUT))/$${corner}_$${model}.tsv \
	    $(call pnr_run,scripts/margin_correlation.tcl,$$log) || { tail -5 $$log; exit 1; }; \
	! grep -E '$(PNR_LOG_FAIL)' $$log || exit 1; \
	tail -1 $$log

# Planted cases, each of which must fail the join: the sign-off's hold table cut short, and a
# session's table with a line cut in half. They reuse the tables of the last margin-correlation.
CORRELATION_CASES := $(CORRELATION_OUT)/selftest
margin-selftest:
	@rm -rf $(CORRELATION_CASES) && mkdir -p $(CORRELATION_CASES)/cut_signoff/$(LEVEL)/timing/func/SS \
	    $(CORRELATION_CASES)/cut_signoff/$(LEVEL)/timing/func/FF $(CORRELATION_CASES)/cut_session
	@head -n $$(( $$(wc -l < $(SIGNOFF_OUT)/$(LEVEL)/timing/func/FF/sta.tsv) / 2 )) $(SIGNOFF_OUT)/$(LEVEL)/timing/func/FF/sta.tsv \
	    > $(CORRELATION_CASES)/cut_signoff/$(LEVEL)/timing/func/FF/sta.tsv
	@ln -s $(abspath $(SIGNOFF_OUT)/$(LEVEL)/timing/func/SS/sta.tsv) $(CORRELATION_CASES)/cut_signoff/$(LEVEL)/timing/func/SS/sta.tsv
	@! $(PYTHON_EXE) scripts/margin_correlation.py --level $(LEVEL) --signoff $(CORRELATION_CASES)/cut_signoff \
	    --sessions $(CORRELATION_OUT) --stage $(CORRELATION_STAGE) --models "$(CORRELATION_MODELS)" --runs "$(CORRELATION_RUNS)" \
	    --report $(CORRELATION_CASES)/cut_signoff.rpt > $(CORRELATION_CASES)/cut_signoff.log
	@grep -q 'FAIL: .*cut short' $(CORRELATION_CASES)/cut_signoff.log \
	    || { echo "margin-selftest: the cut sign-off table was not caught"; cat $(CORRELATION_CASES)/cut_signoff.log; exit 1; }
	@cp $(CORRELATION_OUT)/*.tsv $(CORRELATION_CASES)/cut_session/
	@session=$(CORRELATION_CASES)/cut_session/$(word 1,$(subst :, ,$(firstword $(CORRELATION_RUNS))))_$(lastword $(CORRELATION_MODELS)).tsv; \
	    head -n 200 $(CORRELATION_OUT)/$$(basename $$session) > $$session; \
	    sed -n 201p $(CORRELATION_OUT)/$$(basename $$session) | cut -f1-2 >> $$session
	@! $(PYTHON_EXE) scripts/margin_correlation.py --level $(LEVEL) --signoff $(SIGNOFF_OUT) \
	    --sessions $(CORRELATION_CASES)/cut_session --stage $(CORRELATION_STAGE) --models "$(CORRELATION_MODELS)" \
	    --runs "$(CORRELATION_RUNS)" --report $(CORRELATION_CASES)/cut_session.rpt > $(CORRELATION_CASES)/cut_session.log
	@grep -q 'FAIL: .*unknown line' $(CORRELATION_CASES)/cut_session.log \
	    || { echo "margin-selftest: the cut session table was not caught"; cat $(CORRELATION_CASES)/cut_session.log; exit 1; }
	@cat $(CORRELATION_CASES)/cut_signoff.log $(CORRELATION_CASES)/cut_session.log
	@echo "margin-selftest: both planted cases fail as they should"

# The flow's hold slack at the top's scan-enable pins, in the ECO stage's live-enable scenes with the
# router's extraction, against the flat timing of the enable's tree on the same layout (the tables
# of make scan-enable-tree, run first on that layout's sign-off outputs). One session leaves out the
# flow's early arrival on clk_core, whose worst gap SCAN_ENABLE_EARLY must cover, and one keeps it,
# whose worst gap must stay within the flow's hold margin. Then the planted case, which must fail:
# the table without the early arrival checked against the margin.
SE_CORRELATION_OUT      := $(BUILD)/margin/scan_enable
SE_CORRELATION_SESSIONS := se-correlation-session-0 se-correlation-session-1
SE_HOLD_MARGIN          := $(shell sed -n 's/^set HOLD_MARGIN[[:space:]]*//p' flow/csp_top.vars.tcl)
.PHONY: scan-enable-correlation $(SE_CORRELATION_SESSIONS)

scan-enable-correlation:
	@rm -rf $(SE_CORRELATION_OUT) && mkdir -p $(SE_CORRELATION_OUT)
	@$(MAKE) --no-print-directory -k -j$(CORRELATION_JOBS) LEVEL=csp_top $(SE_CORRELATION_SESSIONS)
	@$(PYTHON_EXE) scripts/scan_enable_correlation.py --flat $(TREE_OUT) --sessions $(SE_CORRELATION_OUT) \
	    --margin $(SE_HOLD_MARGIN) --report $(SE_CORRELATION_OUT)/scan_enable_correlation.rpt
	@! $(PYTHON_EXE) scripts/scan_enable_correlation.py --flat $(TREE_OUT) --sessions $(SE_CORRELATION_OUT) \
	    --margin $(SE_HOLD_MARGIN) --checked 0 --report $(SE_CORRELATION_OUT)/planted.rpt > $(SE_CORRELATION_OUT)/planted.log
	@tail -1 $(SE_CORRELATION_OUT)/planted.rpt | grep -q '^scan-enable correlation FAIL: .*kinder than the flat timing' \
	    || { echo "scan-enable-correlation: the table without the early arrival did not fail"; exit 1; }
	@echo "scan-enable-correlation: the planted case fails as it should"

$(SE_CORRELATION_SESSIONS): THREADS = $(CORRELATION_THREADS)
$(SE_CORRELATION_SESSIONS): se-correlation-session-%:
	@log=$(SE_CORRELATION_OUT)/early$*.log; \
	FLOW_CORNERS="$(REPAIR_CORNERS)" SE_CORRELATION_EARLY=$* SE_CORRELATION_TSV=$(abspath $(SE_CORRELATION_OUT))/early$* \
	    $(call pnr_run,scripts/scan_enable_correlation.tcl,$$log) || { tail -5 $$log; exit 1; }; \
	! grep -E '$(PNR_LOG_FAIL)' $$log || exit 1; \
	grep '^scan-enable correlation:' $$log
