# Team tools, with their own commands, options and messages

# Tools
# Other rules call these variables and never a tool by name.
SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

THREADS ?= 8

# Every tool that the checks call, each with the option that makes it print its version, and the kit.
# A tool is run once, since one that is found but can't start for this user (an interpreter in a
# folder that the user can't read, say) would otherwise fail only deep inside a check.
CHECK_TOOLS := signoff:--version $(SYNTH):--version $(PNR):-version $(SIM):--version $(EQCHECK):--version \
               verilator:--version yosys:-V openroad:-version klayout:-v python3:--version
.PHONY: tools-check
tools-check:
	@missing=0; \
	for entry in $(CHECK_TOOLS); do \
	    tool=$${entry%%:*}; option=$${entry#*:}; \
	    if ! command -v $$tool >/dev/null 2>&1; then \
	        echo "tools: $$tool is not installed"; missing=1; \
	    elif ! $$tool $$option >/dev/null 2>&1 </dev/null; then \
	        echo "tools: $$tool is installed but '$$tool $$option' fails for user $$(id -un)"; missing=1; \
	    fi; \
	done; \
	[ -d "$(PLATFORM_DIR)" ] || { echo "tools: no ASAP7 platform at $(PLATFORM_DIR)"; missing=1; }; \
	[ $$missing -eq 0 ] && echo "tools: every tool runs for user $$(id -un), and the ASAP7 platform is installed"; \
	exit $$missing

# Synthesis: $(call synth_run,TOP,FILELIST,OUTDIR)
synth_run = SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# Messages that fail a synthesis log: an SDC line that could not run or named nothing
SYNTH_LOG_FAIL := \[SDC-002\]

# Layout: $(call pnr_run,SCRIPT,LOG), with the hooks that give the layout scripts laypnr's own
# options and commands
export PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)
pnr_run = $(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# Messages that fail a layout log: a constraint that matches nothing or does nothing
PNR_LOG_FAIL := \[WARNING STA-0(349|363|366|471)\]|not found\.$$|does nothing:

# Equivalence of the last layout netlist with the RTL: $(call equiv_run,TOP,FILELIST,DB,DIR)
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level down. Scan is held off and its outputs leave both sides.
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
            $(lastword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
EQ_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
EQ_SCAN_OUTPUTS = scan_out

comma := ,
space := $(subst x, ,x)
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

define equiv_run
	rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQ_LIBS) $(EQ_MACRO_LIBS)) \
	    $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) -o $(4)/in/ref.v --findings $(4)/in/findings.txt -f $(2) \
	    > $(4)/ref.log 2>&1
	EQ_DB=$(3) EQ_NETLIST=$(4)/in/net.v EQ_REMOVE="$(EQ_SCAN_OUTPUTS)" \
	    $(call pnr_run,tools/eq_netlist.tcl,$(4)/netlist.log)
	cp -r $(dir $(3))synth_stages $(4)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call yaml_list,$(EQ_LIBS) $(EQ_MACRO_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(1) exit $$status (only 0 passes)"; exit 1; fi
endef

# Simulation: $(call sim_run,FILELIST,EXTRA_FILES,TOP,PLUSARGS,LOG)
# Four-state by default, so registers start unknown.
sim_run = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) $(2) --top $(3) $(4) > $(5) 2>&1
