# Mudstone-LDC build

PNR_DIR := build/pnr
PARTITION_DIR := $(PNR_DIR)/ldc_partition
TOP_DIR := $(PNR_DIR)/mudstone_ldc
VIEWS_DIR := $(PARTITION_DIR)/views

# The top is synthesized against the placed partition's slow model.
PARTITION_LIB := $(VIEWS_DIR)/ldc_partition_slow_1p08V_125C.lib

include tools/tools.mk
include flow/synth.mk
include model/Makefile.inc

.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME PDK_ROOT
export FLOW_THREADS := $(THREADS)

PARTITION_VIEWS := $(VIEWS_DIR)/ldc_partition.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(VIEWS_DIR)/ldc_partition_$(corner).lib)

FLOW_COMMON := flow/common.tcl
SCAN_SWAP := flow/scan/swap.tcl flow/scan/clock_roots.tcl
SCAN_STITCH := flow/scan/stitch.tcl flow/scan/clock_roots.tcl

.PHONY: all rebuild clean partition top views pictures check-floorplan \
  partition-floorplan partition-pdn partition-place partition-cts \
  top-floorplan top-pdn top-place top-cts

all: partition top pictures check-floorplan

# Every result again, from the committed files alone
rebuild: clean
	$(MAKE) all

clean:
	rm -rf $(SYNTH_DIR)/ldc_partition $(SYNTH_DIR)/mudstone_ldc $(PARTITION_DIR) $(TOP_DIR)

partition: partition-place views
top: top-place

partition-floorplan: $(PARTITION_DIR)/floorplan.odb
partition-pdn: $(PARTITION_DIR)/pdn.odb
partition-place: $(PARTITION_DIR)/place.odb
partition-cts: $(PARTITION_DIR)/cts.odb
views: $(PARTITION_VIEWS)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
top-cts: $(TOP_DIR)/cts.odb

# A stage's key holds the content of its scripts, settings and inputs and
# the previous stage's key, and is rewritten only when that changes. So a
# stage runs again when anything upstream changes in content, not in date.

# Partition floorplan
$(PARTITION_DIR)/floorplan.sha: FORCE | $(SYNTH_DIR)/ldc_partition/synth.v
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/ldc_partition.tcl flow/floorplan_partition.tcl \
	  $(SCAN_SWAP) $(SYNTH_DIR)/ldc_partition/synth.v)

$(PARTITION_DIR)/floorplan.odb: export FLOW_LEVEL = ldc_partition
$(PARTITION_DIR)/floorplan.odb: export FLOW_RESULTS = $(PARTITION_DIR)
$(PARTITION_DIR)/floorplan.odb: export FLOW_NETLIST = $(SYNTH_DIR)/ldc_partition/synth.v
$(PARTITION_DIR)/floorplan.odb: export FLOW_SCAN_SWAP = flow/scan/swap.tcl
$(PARTITION_DIR)/floorplan.odb: $(PARTITION_DIR)/floorplan.sha
	$(call pnr,flow/floorplan_partition.tcl,$(PARTITION_DIR)/floorplan.log)

# Partition power grid
$(PARTITION_DIR)/pdn.sha: $(PARTITION_DIR)/floorplan.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/ldc_partition.tcl flow/pdn_partition.tcl $<)

$(PARTITION_DIR)/pdn.odb: export FLOW_LEVEL = ldc_partition
$(PARTITION_DIR)/pdn.odb: export FLOW_RESULTS = $(PARTITION_DIR)
$(PARTITION_DIR)/pdn.odb: $(PARTITION_DIR)/pdn.sha | $(PARTITION_DIR)/floorplan.odb
	$(call pnr,flow/pdn_partition.tcl,$(PARTITION_DIR)/pdn.log)

# Partition placement
$(PARTITION_DIR)/place.sha: $(PARTITION_DIR)/pdn.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/ldc_partition.tcl flow/place.tcl $(SCAN_STITCH) \
	  constraints/ldc_partition/func.sdc constraints/boundary.sdc $<)

$(PARTITION_DIR)/place.odb: export FLOW_LEVEL = ldc_partition
$(PARTITION_DIR)/place.odb: export FLOW_RESULTS = $(PARTITION_DIR)
$(PARTITION_DIR)/place.odb: export FLOW_SDC = constraints/ldc_partition/func.sdc
$(PARTITION_DIR)/place.odb: export FLOW_SCAN_STITCH = flow/scan/stitch.tcl
$(PARTITION_DIR)/place.odb: export SCAN_CHAIN_FILE = $(PARTITION_DIR)/scan_chains.def
$(PARTITION_DIR)/place.odb: $(PARTITION_DIR)/place.sha | $(PARTITION_DIR)/pdn.odb
	$(call pnr,flow/place.tcl,$(PARTITION_DIR)/place.log)

# Partition clock tree
$(PARTITION_DIR)/cts.sha: $(PARTITION_DIR)/place.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/ldc_partition.tcl flow/cts.tcl \
	  constraints/ldc_partition/func.sdc constraints/boundary.sdc $<)

$(PARTITION_DIR)/cts.odb: export FLOW_LEVEL = ldc_partition
$(PARTITION_DIR)/cts.odb: export FLOW_RESULTS = $(PARTITION_DIR)
$(PARTITION_DIR)/cts.odb: export FLOW_SDC = constraints/ldc_partition/func.sdc
$(PARTITION_DIR)/cts.odb: $(PARTITION_DIR)/cts.sha | $(PARTITION_DIR)/place.odb
	$(call pnr,flow/cts.tcl,$(PARTITION_DIR)/cts.log)

# Partition views for the top, from its latest stage
# Each corner's Liberty model is written in a session of its own.
PARTITION_VIEWS_STAGE := place

$(PARTITION_DIR)/views.sha: $(PARTITION_DIR)/$(PARTITION_VIEWS_STAGE).sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/ldc_partition.tcl flow/views_partition.tcl \
	  constraints/ldc_partition/func.sdc constraints/boundary.sdc $<)

$(PARTITION_VIEWS): export FLOW_LEVEL = ldc_partition
$(PARTITION_VIEWS): export FLOW_RESULTS = $(PARTITION_DIR)
$(PARTITION_VIEWS): export FLOW_SDC = constraints/ldc_partition/func.sdc
$(PARTITION_VIEWS): export FLOW_VIEWS = $(VIEWS_DIR)
$(PARTITION_VIEWS): export FLOW_VIEWS_STAGE = $(PARTITION_VIEWS_STAGE)

$(VIEWS_DIR)/ldc_partition.lef $(VIEWS_DIR)/ldc_partition_slow_1p08V_125C.lib &: export FLOW_CORNER = slow
$(VIEWS_DIR)/ldc_partition.lef $(VIEWS_DIR)/ldc_partition_slow_1p08V_125C.lib &: \
  $(PARTITION_DIR)/views.sha | $(PARTITION_DIR)/$(PARTITION_VIEWS_STAGE).odb
	$(call pnr,flow/views_partition.tcl,$(PARTITION_DIR)/views_slow.log)

$(VIEWS_DIR)/ldc_partition_typ_1p20V_25C.lib: export FLOW_CORNER = typ
$(VIEWS_DIR)/ldc_partition_typ_1p20V_25C.lib: $(PARTITION_DIR)/views.sha | $(PARTITION_DIR)/$(PARTITION_VIEWS_STAGE).odb
	$(call pnr,flow/views_partition.tcl,$(PARTITION_DIR)/views_typ.log)

$(VIEWS_DIR)/ldc_partition_fast_1p32V_m40C.lib: export FLOW_CORNER = fast
$(VIEWS_DIR)/ldc_partition_fast_1p32V_m40C.lib: $(PARTITION_DIR)/views.sha | $(PARTITION_DIR)/$(PARTITION_VIEWS_STAGE).odb
	$(call pnr,flow/views_partition.tcl,$(PARTITION_DIR)/views_fast.log)

$(SYNTH_DIR)/mudstone_ldc/inputs.sha: | $(PARTITION_VIEWS)

# Top floorplan
$(TOP_DIR)/floorplan.sha: $(PARTITION_DIR)/views.sha FORCE | $(SYNTH_DIR)/mudstone_ldc/synth.v $(PARTITION_VIEWS)
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/mudstone_ldc.tcl flow/floorplan_top.tcl \
	  $(SCAN_SWAP) $(SYNTH_DIR)/mudstone_ldc/synth.v $<)

$(TOP_DIR)/floorplan.odb: export FLOW_LEVEL = mudstone_ldc
$(TOP_DIR)/floorplan.odb: export FLOW_RESULTS = $(TOP_DIR)
$(TOP_DIR)/floorplan.odb: export FLOW_NETLIST = $(SYNTH_DIR)/mudstone_ldc/synth.v
$(TOP_DIR)/floorplan.odb: export FLOW_SCAN_SWAP = flow/scan/swap.tcl
$(TOP_DIR)/floorplan.odb: export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sha
	$(call pnr,flow/floorplan_top.tcl,$(TOP_DIR)/floorplan.log)

# Top power grid
$(TOP_DIR)/pdn.sha: $(TOP_DIR)/floorplan.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/mudstone_ldc.tcl flow/pdn_top.tcl $<)

$(TOP_DIR)/pdn.odb: export FLOW_LEVEL = mudstone_ldc
$(TOP_DIR)/pdn.odb: export FLOW_RESULTS = $(TOP_DIR)
$(TOP_DIR)/pdn.odb: export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.sha | $(TOP_DIR)/floorplan.odb
	$(call pnr,flow/pdn_top.tcl,$(TOP_DIR)/pdn.log)

# Top placement
$(TOP_DIR)/place.sha: $(TOP_DIR)/pdn.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/mudstone_ldc.tcl flow/place.tcl $(SCAN_STITCH) \
	  constraints/mudstone_ldc/func.sdc constraints/boundary.sdc $<)

$(TOP_DIR)/place.odb: export FLOW_LEVEL = mudstone_ldc
$(TOP_DIR)/place.odb: export FLOW_RESULTS = $(TOP_DIR)
$(TOP_DIR)/place.odb: export FLOW_SDC = constraints/mudstone_ldc/func.sdc
$(TOP_DIR)/place.odb: export FLOW_SCAN_STITCH = flow/scan/stitch.tcl
$(TOP_DIR)/place.odb: export SCAN_CHAIN_FILE = $(TOP_DIR)/scan_chains.def
$(TOP_DIR)/place.odb: export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sha | $(TOP_DIR)/pdn.odb
	$(call pnr,flow/place.tcl,$(TOP_DIR)/place.log)

# Top clock tree
$(TOP_DIR)/cts.sha: $(TOP_DIR)/place.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/mudstone_ldc.tcl flow/cts.tcl \
	  constraints/mudstone_ldc/func.sdc constraints/boundary.sdc $<)

$(TOP_DIR)/cts.odb: export FLOW_LEVEL = mudstone_ldc
$(TOP_DIR)/cts.odb: export FLOW_RESULTS = $(TOP_DIR)
$(TOP_DIR)/cts.odb: export FLOW_SDC = constraints/mudstone_ldc/func.sdc
$(TOP_DIR)/cts.odb: export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sha | $(TOP_DIR)/place.odb
	$(call pnr,flow/cts.tcl,$(TOP_DIR)/cts.log)

# Floorplan targets on both placed designs
check-floorplan: $(PARTITION_DIR)/place.odb $(TOP_DIR)/place.odb
	FLOW_LEVEL=ldc_partition FLOW_RESULTS=$(PARTITION_DIR) FLOW_DEF=$(PARTITION_DIR)/place.def \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl
	FLOW_LEVEL=mudstone_ldc FLOW_RESULTS=$(TOP_DIR) FLOW_DEF=$(TOP_DIR)/place.def FLOW_PARTITION_VIEWS=$(VIEWS_DIR) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# Layout pictures for the documents
pictures: doc/images/ldc_partition.png doc/images/mudstone_ldc.png

doc/images/ldc_partition.png: $(PARTITION_DIR)/place.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=ldc_partition FLOW_RESULTS=$(PARTITION_DIR) \
	  FLOW_DEF=$(PARTITION_DIR)/place.def FLOW_IMAGE=$@ FLOW_IMAGE_PIXELS=400 \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(PARTITION_DIR)/picture.log 2>&1

doc/images/mudstone_ldc.png: $(TOP_DIR)/place.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=mudstone_ldc FLOW_RESULTS=$(TOP_DIR) FLOW_PARTITION_VIEWS=$(VIEWS_DIR) \
	  FLOW_DEF=$(TOP_DIR)/place.def FLOW_IMAGE=$@ FLOW_IMAGE_PIXELS=900 \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# Every landing's checks (the test command that CI runs)
.PHONY: ci
ci:
	bash scripts/ci.sh
