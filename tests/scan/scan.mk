# Scan shift simulation of the routed netlists, each level with a broken-chain case

SCAN_OUT         ?= $(BUILD)/scan
SCAN_ANT_NETLIST ?= $(BUILD)/csp_ant/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/csp_top/6_final.v
SCAN_PYTHON      ?= python3 -B
SCAN_TIME        ?= /usr/bin/time -f '%e s elapsed, %M KB peak'

SCAN_OWN_MODELS  := tests/models/ICGx1_ASAP7_75t_L.sv
SCAN_BENCH_FILES := tb/fakeram_256x64_model.sv tests/scan/scan_chain_check.sv

# The partition's copy loses two flops from the middle of chain 1, which keeps its polarity, so
# only the exact length catches it. The top's copy has an SI tied low in the middle of its own
# part of chain 2.
SCAN_ANT_FAULT ?= --chain 1 --fault skip --count 2
SCAN_TOP_FAULT ?= --chain 2 --fault tie

.PHONY: scan-check scan-ant scan-top

scan-check: scan-ant scan-top

# Cell models for every threshold voltage, written fresh for each run
$(SCAN_OUT)/cells.f: FORCE_SCAN
	@mkdir -p $(SCAN_OUT)
	$(SCAN_PYTHON) tests/scan/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(SCAN_OUT)/cells \
	    --list $@ --vt L --vt SL $(SCAN_OWN_MODELS)

.PHONY: FORCE_SCAN
FORCE_SCAN:

# $(call scan_level,TOP,NETLIST TO BREAK,OTHER NETLISTS,FAULT)
# Trace the chains and shift the good netlist, which must pass. A copy with one chain broken is
# shifted against the good netlist's lengths and must fail with a mismatch rather than a crash,
# and the tracer must refuse the copy too.
define scan_level
	@mkdir -p $(SCAN_OUT)/$(1)
	@for netlist in $(2) $(3); do test -f $$netlist || { echo "scan $(1): $$netlist is missing"; exit 1; }; done
	$(SCAN_PYTHON) tests/scan/trace_chains.py --top $(1) --package $(SCAN_OUT)/$(1)/scan_chains.sv \
	    --report $(SCAN_OUT)/$(1)/chains.rpt --json $(SCAN_OUT)/$(1)/chains.json $(2) $(3) > $(SCAN_OUT)/$(1)/trace.log \
	    || { cat $(SCAN_OUT)/$(1)/trace.log; exit 1; }
	@cat $(SCAN_OUT)/$(1)/chains.rpt

	$(SCAN_TIME) -o $(SCAN_OUT)/$(1)/good.time \
	    $(call sim_run,$(SCAN_OUT)/cells.f,$(SCAN_BENCH_FILES) $(2) $(3) $(SCAN_OUT)/$(1)/scan_chains.sv tests/scan/$(1)_scan_tb.sv,$(1)_scan_tb,,$(SCAN_OUT)/$(1)/good.log) \
	    || { tail -20 $(SCAN_OUT)/$(1)/good.log; exit 1; }
	@grep -q '^SCAN PASS' $(SCAN_OUT)/$(1)/good.log || { tail -20 $(SCAN_OUT)/$(1)/good.log; exit 1; }
	@grep -E '^(SCAN|chain)' $(SCAN_OUT)/$(1)/good.log
	@echo "good netlist: $$(cat $(SCAN_OUT)/$(1)/good.time)"

	$(SCAN_PYTHON) tests/scan/break_chain.py --chains $(SCAN_OUT)/$(1)/chains.json --netlist $(2) \
	    --out $(SCAN_OUT)/$(1)/broken.v $(4)
	! $(SCAN_TIME) -o $(SCAN_OUT)/$(1)/broken.time \
	    $(call sim_run,$(SCAN_OUT)/cells.f,$(SCAN_BENCH_FILES) $(SCAN_OUT)/$(1)/broken.v $(3) $(SCAN_OUT)/$(1)/scan_chains.sv tests/scan/$(1)_scan_tb.sv,$(1)_scan_tb,,$(SCAN_OUT)/$(1)/broken.log)
	@grep -q '^SCAN FAIL' $(SCAN_OUT)/$(1)/broken.log || { echo "scan $(1): the broken chain was not caught"; tail -20 $(SCAN_OUT)/$(1)/broken.log; exit 1; }
	@grep -E '^(SCAN|chain)' $(SCAN_OUT)/$(1)/broken.log
	! $(SCAN_PYTHON) tests/scan/trace_chains.py --top $(1) --package $(SCAN_OUT)/$(1)/broken_chains.sv \
	    --report $(SCAN_OUT)/$(1)/broken_chains.rpt --json $(SCAN_OUT)/$(1)/broken_chains.json \
	    $(SCAN_OUT)/$(1)/broken.v $(3) > $(SCAN_OUT)/$(1)/broken_trace.log
	@grep '^scan chains FAIL' $(SCAN_OUT)/$(1)/broken_trace.log || { echo "scan $(1): the tracer took the broken copy"; exit 1; }
	@echo "scan $(1): every chain shifts intact, and the broken copy fails as it should"
endef

scan-ant: $(SCAN_OUT)/cells.f tests/scan/csp_ant_scan_tb.sv
	$(call scan_level,csp_ant,$(SCAN_ANT_NETLIST),,$(SCAN_ANT_FAULT))

# The top runs flat: its own netlist with the partition's netlist for u_ant0 to u_ant7.
scan-top: $(SCAN_OUT)/cells.f tests/scan/csp_top_scan_tb.sv
	$(call scan_level,csp_top,$(SCAN_TOP_NETLIST),$(SCAN_ANT_NETLIST),$(SCAN_TOP_FAULT))
