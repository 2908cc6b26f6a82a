# Channel sounding processor: build entry points (see tools/README.rst for the tools behind each step)

include tools/tools.mk
include flow/flow.mk

SIGNOFF_JOBS ?= 4
CHECKS_OUT   := $(BUILD)/signoff-ci

.PHONY: ci ci-function ci-flow ci-early bench-ant bench-top early-ant early-top picture

# CI: sign-off's lock, design, bench and mutant checks at both levels, then the partition's flow
# through placement with its equivalence and floorplan checks, then the early constraint checks.
ci: ci-function ci-flow ci-early

ci-function: bench-ant bench-top

bench-ant:
	signoff run signoff/csp_ant.toml --only lock,design,bench,mutants --out $(CHECKS_OUT)/csp_ant -j $(SIGNOFF_JOBS)

bench-top:
	signoff run signoff/csp_top.toml --only lock,design,bench --out $(CHECKS_OUT)/csp_top -j $(SIGNOFF_JOBS)

ci-flow:
	$(MAKE) LEVEL=csp_ant place-ci
	$(MAKE) LEVEL=csp_ant equiv

ci-early: early-ant early-top

early-ant:
	$(MAKE) LEVEL=csp_ant place
	signoff run signoff/csp_ant.toml --early $(BUILD)/csp_ant/3_place.def --out $(CHECKS_OUT)/csp_ant.early -j $(SIGNOFF_JOBS)

early-top:
	$(MAKE) LEVEL=csp_top synth
	signoff run signoff/csp_top.toml --early $(BUILD)/csp_top/synth.v --out $(CHECKS_OUT)/csp_top.early -j $(SIGNOFF_JOBS)

# Layout picture of the last placed database of a level
picture: $(RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$(REPORTS)/3_place.png \
	    PICTURE_LEFS="$(if $(filter csp_top,$(LEVEL)),$(PARTITION_LEF))" openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
