# Tool commands, included by the root Makefile. Paths count from the project root.

THREADS ?= 4
PDK_ROOT ?= /opt/pdk

# Synthesis
SYNTH := gatesyn
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -1)

# $(call synthesize,LEVEL,OUT_DIR,RTL_FILES,PARTITION_LIB)
define synthesize
mkdir -p $(2)
SYNTH_THREADS=$(THREADS) PARTITION_LIB=$(4) \
  $(SYNTH) --run-record $(2)/run_record.json tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
  || { tail -30 $(2)/synth.log; exit 1; }
endef

# Place and route
# Scripts take their settings from the environment and write their own outputs.
PNR := laypnr
PNR_VERSION = $(shell $(PNR) --version 2>&1 | head -1)
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(FLOW_THREADS)

# $(call pnr,SCRIPT,LOG)
define pnr
mkdir -p $(dir $(2))
$(PNR_RUN) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# Simulation
SIM := poppy
SIM_VERSION = $(shell $(SIM) --version 2>&1 | head -1)

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
mkdir -p $(dir $(4))
$(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# $(call simulate_random,FILE_LIST,TOP,SEED,LOG,MODULE)
# MODULE and all below it run in two states from a random start, and cells
# without their specify delays, so every change falls on its clock edge.
define simulate_random
mkdir -p $(dir $(4))
$(SIM) sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module $(5) -nospecify \
  > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# Equivalence
EQUIV := eqcheck
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1 | head -1)

# $(call prove,FOLDER,JOB)
# eqcheck refuses a path through a symbolic link, such as build/, so the job
# runs in the folder's physical path with its inputs in in/ below it. Only
# exit 0 passes. The time-out stops a run that overshoots its own wall budget.
define prove
cd -P $(1) && timeout $$(( $(EQUIV_BUDGET_S) + 300 )) $(EQUIV) --config $(2).yaml > $(2).out 2>&1 \
  || { status=$$?; tail -30 $(2).out; echo "$(1)/$(2): exit $$status"; exit 1; }
endef

.PHONY: tool-versions
tool-versions:
	@echo "synthesis: $(SYNTH_VERSION)"
	@echo "place and route: $(PNR_VERSION)"
	@echo "simulation: $(SIM_VERSION)"
	@echo "equivalence: $(EQUIV_VERSION)"
