# The project's own checks beside sign-off, on one stage of each level
#
#   make checks                               the final stage of both levels
#   make checks PARTITION_CHECK_STAGE=cts TOP_CHECK_STAGE=place
#
# The checks judge the databases as they stand and never run the flow, so a
# missing stage fails its check. None of them depends on a database in
# make's terms for that reason.

CHECK_STAGE ?= final
PARTITION_CHECK_STAGE ?= $(CHECK_STAGE)
TOP_CHECK_STAGE ?= $(CHECK_STAGE)
# fixed here, since the stage scripts take CHECK_STAGE from the environment
PARTITION_CHECK_STAGE := $(PARTITION_CHECK_STAGE)
TOP_CHECK_STAGE := $(TOP_CHECK_STAGE)
CHECK_DIR ?= build/checks
# the top's layout folder
CHECK_TOP_DIR ?= $(TOP_DIR)

PARTITION_CHECK_VIEWS := $(CHECK_DIR)/views/ldc_partition-$(PARTITION_CHECK_STAGE)
TOP_CHECK_VIEWS := $(CHECK_DIR)/views/mudstone_ldc-$(TOP_CHECK_STAGE)
PARTITION_CHECK_NETLIST := $(PARTITION_CHECK_VIEWS)/ldc_partition.v
TOP_CHECK_NETLIST := $(TOP_CHECK_VIEWS)/mudstone_ldc.v

.PHONY: checks scan-sim reset-x hold-area insertion-delay flat-timing clock-slew check-chains

checks: scan-sim reset-x hold-area insertion-delay flat-timing clock-slew

# Netlist and parasitics of each checked stage, written again when the
# stage's database is newer
$(PARTITION_CHECK_NETLIST): export FLOW_LEVEL = ldc_partition
$(PARTITION_CHECK_NETLIST): export FLOW_RESULTS = $(PARTITION_DIR)
$(PARTITION_CHECK_NETLIST): export CHECK_STAGE = $(PARTITION_CHECK_STAGE)
$(PARTITION_CHECK_NETLIST): export CHECK_VIEWS = $(PARTITION_CHECK_VIEWS)
$(PARTITION_CHECK_NETLIST): FORCE
	$(call pnr,scripts/stage_views.tcl,$(PARTITION_CHECK_VIEWS)/views.log)

$(TOP_CHECK_NETLIST): export FLOW_LEVEL = mudstone_ldc
$(TOP_CHECK_NETLIST): export FLOW_RESULTS = $(CHECK_TOP_DIR)
$(TOP_CHECK_NETLIST): export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(TOP_CHECK_NETLIST): export CHECK_STAGE = $(TOP_CHECK_STAGE)
$(TOP_CHECK_NETLIST): export CHECK_VIEWS = $(TOP_CHECK_VIEWS)
$(TOP_CHECK_NETLIST): FORCE
	$(call pnr,scripts/stage_views.tcl,$(TOP_CHECK_VIEWS)/views.log)

# Scan shift through every chain, and the reset check
scan-sim reset-x: export SIMULATE = $(call simulate,$$1,$$2,$$3,$$4)
scan-sim reset-x: export PARTITION_NETLIST = $(PARTITION_CHECK_NETLIST)
scan-sim reset-x: export TOP_NETLIST = $(TOP_CHECK_NETLIST)

scan-sim: export SCAN_DIR = $(CHECK_DIR)/scan
scan-sim: export PARTITION_CHAINS = $(PARTITION_DIR)/scan_chains.def
scan-sim: export TOP_CHAINS = $(CHECK_TOP_DIR)/scan_chains.def
scan-sim: $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	bash scripts/scan_sim.sh

reset-x: export RESET_DIR = $(CHECK_DIR)/reset
reset-x: $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	bash scripts/reset_x.sh

# Hold buffers on each level's checked layout
HOLD_DIR := $(CHECK_DIR)/hold

hold-area: $(HOLD_DIR)/ldc_partition.log $(HOLD_DIR)/mudstone_ldc.log

$(HOLD_DIR)/ldc_partition.log: export FLOW_RESULTS = $(PARTITION_DIR)
$(HOLD_DIR)/ldc_partition.log: export CHECK_STAGE = $(PARTITION_CHECK_STAGE)
$(HOLD_DIR)/mudstone_ldc.log: export FLOW_RESULTS = $(CHECK_TOP_DIR)
$(HOLD_DIR)/mudstone_ldc.log: export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(HOLD_DIR)/mudstone_ldc.log: export CHECK_STAGE = $(TOP_CHECK_STAGE)
$(HOLD_DIR)/%.log: export FLOW_LEVEL = $*

$(HOLD_DIR)/%.log: FORCE
	$(call pnr,scripts/hold_area.tcl,$@)
	@grep '^hold buffers' $@

# Flat timing of the top with its four partitions, a session for each
# corner and mode
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_INSERTION := $(foreach corner,slow typ fast,$(FLAT_DIR)/insertion-func-$(corner).rpt)
FLAT_TIMING := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(FLAT_DIR)/timing-$(mode)-$(corner).rpt))

insertion-delay: $(FLAT_INSERTION)
flat-timing: $(FLAT_TIMING)

$(FLAT_INSERTION) $(FLAT_TIMING): export FLOW_LEVEL = mudstone_ldc
$(FLAT_INSERTION) $(FLAT_TIMING): export FLOW_RESULTS = $(CHECK_TOP_DIR)
$(FLAT_INSERTION) $(FLAT_TIMING): export CHECK_PARTITION_VIEWS = $(PARTITION_CHECK_VIEWS)
$(FLAT_INSERTION) $(FLAT_TIMING): export CHECK_TOP_VIEWS = $(TOP_CHECK_VIEWS)
$(FLAT_INSERTION) $(FLAT_TIMING): export CHECK_MODE = $(firstword $(subst -, ,$*))
$(FLAT_INSERTION) $(FLAT_TIMING): export CHECK_CORNER = $(lastword $(subst -, ,$*))
$(FLAT_INSERTION) $(FLAT_TIMING): export CHECK_REPORT = $@
$(FLAT_INSERTION) $(FLAT_TIMING): export CHECK_STAGE = $(TOP_CHECK_STAGE)
$(FLAT_INSERTION) $(FLAT_TIMING): export CHECK_PARTITION_STAGE = $(PARTITION_CHECK_STAGE)
$(FLAT_INSERTION) $(FLAT_TIMING): export CHECK_PARTITION_RESULTS = $(PARTITION_DIR)

$(FLAT_INSERTION): $(FLAT_DIR)/insertion-%.rpt: $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST) FORCE
	$(call pnr,scripts/insertion_delay.tcl,$(FLAT_DIR)/insertion-$*.log)
	@grep '^insertion delay' $(FLAT_DIR)/insertion-$*.log

$(FLAT_TIMING): $(FLAT_DIR)/timing-%.rpt: $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST) FORCE
	$(call pnr,scripts/flat_timing.tcl,$(FLAT_DIR)/timing-$*.log)
	@grep '^flat timing' $(FLAT_DIR)/timing-$*.log

# Shift timing of every phase crossing of the chains, with the hold buffers
# on each crossing's paths, flat at the fast corner
SHIFT_HOLD_REPORT := $(FLAT_DIR)/shift-hold-fast.rpt

.PHONY: shift-hold
shift-hold: export FLOW_LEVEL = mudstone_ldc
shift-hold: export FLOW_RESULTS = $(CHECK_TOP_DIR)
shift-hold: export CHECK_PARTITION_VIEWS = $(PARTITION_CHECK_VIEWS)
shift-hold: export CHECK_TOP_VIEWS = $(TOP_CHECK_VIEWS)
shift-hold: export CHECK_MODE = shift
shift-hold: export CHECK_CORNER = fast
shift-hold: export CHECK_REPORT = $(SHIFT_HOLD_REPORT)
shift-hold: export CHECK_STAGE = $(TOP_CHECK_STAGE)
shift-hold: export CHECK_PARTITION_STAGE = $(PARTITION_CHECK_STAGE)
shift-hold: export CHECK_PARTITION_RESULTS = $(PARTITION_DIR)
shift-hold: $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	mkdir -p $(FLAT_DIR)
	$(call pnr,scripts/shift_hold.tcl,$(FLAT_DIR)/shift-hold-fast.log)
	@cat $(SHIFT_HOLD_REPORT)

# No constraint limits the slew on clock paths, so there is no clock-pin
# slew to measure. This fails as soon as one does, until that check exists.
clock-slew:
	@if grep -rn -e '-clock_path' constraints/; then echo "clock slew limit without its check"; exit 1; fi
	@echo "clock slew: no limit on clock paths in constraints/"

# Chain balance and lockups on both placed designs
check-chains:
	python3 scripts/check_chains.py $(PARTITION_DIR)/place.def --lef $(VIEWS_DIR)/ldc_partition.lef
	python3 scripts/check_chains.py $(TOP_DIR)/place.def --lef $(VIEWS_DIR)/ldc_partition.lef

# Antennas on the top's GDS with the diode judged layer by layer
# The partitions' abstracts carry no antenna figures and the kit's deck
# counts a diode that only a higher metal joins, so neither the router nor
# the kit's deck sees a gate in the top whose wire reaches a partition's
# driver only from above. About 35 minutes. ANTENNA_GDS names another top's
# GDS.
ANTENNA_DIR := $(CHECK_DIR)/antenna
ANTENNA_GDS ?= $(TOP_DIR)/final.gds

.PHONY: check-antenna check-antenna-bad
check-antenna:
	python3 scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top mudstone_ldc --work $(ANTENNA_DIR)/top \
	  --threads $(THREADS) --out $(ANTENNA_DIR)/top/report.txt

# The check on a layout with two long input wires, one of them joined to a
# diode only through Metal3, which must fail on both
check-antenna-bad:
	mkdir -p $(ANTENNA_DIR)/bad
	$(KLAYOUT) -b -r tests/antenna/layer_diode.py -rd cells=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  -rd out=$(ANTENNA_DIR)/bad/layer_diode.gds
	if python3 scripts/antenna_strict.py --gds $(ANTENNA_DIR)/bad/layer_diode.gds --top antenna_test \
	  --work $(ANTENNA_DIR)/bad --threads 1 --out $(ANTENNA_DIR)/bad/report.txt; then \
	  echo "antenna: the test layout passed"; exit 1; fi
	grep -q '^Ant.b_Metal2  *4 ' $(ANTENNA_DIR)/bad/report.txt
	@echo "antenna: both long wires were refused"
