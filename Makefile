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
include flow/checks.mk
include flow/power.mk
include tools/equiv.mk

.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME PDK_ROOT
# Every layout stage runs on this many threads, whatever THREADS says, since
# placement, repair and routing give different layouts on other counts.
override FLOW_THREADS := 8
export FLOW_THREADS

PARTITION_VIEWS := $(VIEWS_DIR)/ldc_partition.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(VIEWS_DIR)/ldc_partition_$(corner).lib)

FLOW_COMMON := flow/common.tcl
FLOW_CLOCKS := flow/clocks.tcl
SCAN_SWAP := flow/scan/swap.tcl flow/scan/clock_roots.tcl
SCAN_STITCH := flow/scan/stitch.tcl flow/scan/clock_roots.tcl
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# GDS merge
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

# $(call stream,DEF,LEFS,GDS_FILES,OUT)
define stream
$(KLAYOUT) -zz -r flow/gds.py -rd def=$(1) -rd lefs="$(2)" -rd gds="$(3)" -rd map=$(LAYER_MAP) \
  -rd out=$(4) > $(basename $(4))_gds.log 2>&1 || { tail -30 $(basename $(4))_gds.log; exit 1; }
endef

.PHONY: all rebuild clean flow partition top views pictures check-floorplan handoff \
  partition-floorplan partition-pdn partition-place partition-cts partition-route partition-final \
  top-floorplan top-pdn top-place top-cts top-route top-final

all: flow pictures check-floorplan

# Every result again, from the committed files alone
rebuild: clean
	$(MAKE) all

clean:
	rm -rf $(SYNTH_DIR)/ldc_partition $(SYNTH_DIR)/mudstone_ldc $(PARTITION_DIR) $(TOP_DIR) $(HANDOFF_DIR) $(EQUIV_DIR)

flow: partition-final top-final
partition: partition-final views
top: top-final

partition-floorplan: $(PARTITION_DIR)/floorplan.odb
partition-pdn: $(PARTITION_DIR)/pdn.odb
partition-place: $(PARTITION_DIR)/place.odb
partition-cts: $(PARTITION_DIR)/cts.odb
partition-route: $(PARTITION_DIR)/route.odb
partition-final: $(PARTITION_DIR)/final.gds views
views: $(PARTITION_VIEWS)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb
top-final: $(TOP_DIR)/final.gds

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
	@$(call content_stamp,$@,$(FLOW_COMMON) $(FLOW_CLOCKS) flow/settings/ldc_partition.tcl flow/cts_partition.tcl \
	  constraints/ldc_partition/func.sdc constraints/ldc_partition/shift.sdc constraints/ldc_partition/capture.sdc constraints/boundary.sdc $<)

$(PARTITION_DIR)/cts.odb: export FLOW_LEVEL = ldc_partition
$(PARTITION_DIR)/cts.odb: export FLOW_RESULTS = $(PARTITION_DIR)
$(PARTITION_DIR)/cts.odb: export FLOW_SDC = constraints/ldc_partition/func.sdc
$(PARTITION_DIR)/cts.odb: $(PARTITION_DIR)/cts.sha | $(PARTITION_DIR)/place.odb
	$(call pnr,flow/cts_partition.tcl,$(PARTITION_DIR)/cts.log)

# Partition routing
$(PARTITION_DIR)/route.sha: $(PARTITION_DIR)/cts.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/ldc_partition.tcl flow/route.tcl \
	  constraints/ldc_partition/func.sdc constraints/ldc_partition/shift.sdc constraints/ldc_partition/capture.sdc constraints/boundary.sdc $<)

$(PARTITION_DIR)/route.odb: export FLOW_LEVEL = ldc_partition
$(PARTITION_DIR)/route.odb: export FLOW_RESULTS = $(PARTITION_DIR)
$(PARTITION_DIR)/route.odb: export FLOW_SDC = constraints/ldc_partition/func.sdc
$(PARTITION_DIR)/route.odb: $(PARTITION_DIR)/route.sha | $(PARTITION_DIR)/cts.odb
	$(call pnr,flow/route.tcl,$(PARTITION_DIR)/route.log)

# Partition final database, DEF, netlist and GDS
$(PARTITION_DIR)/final.sha: $(PARTITION_DIR)/route.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/ldc_partition.tcl flow/final.tcl \
	  constraints/ldc_partition/func.sdc constraints/ldc_partition/shift.sdc constraints/ldc_partition/capture.sdc constraints/boundary.sdc $<)

$(PARTITION_DIR)/final.odb: export FLOW_LEVEL = ldc_partition
$(PARTITION_DIR)/final.odb: export FLOW_RESULTS = $(PARTITION_DIR)
$(PARTITION_DIR)/final.odb: export FLOW_SDC = constraints/ldc_partition/func.sdc
$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/final.sha | $(PARTITION_DIR)/route.odb
	$(call pnr,flow/final.tcl,$(PARTITION_DIR)/final.log)

$(PARTITION_DIR)/gds.sha: $(PARTITION_DIR)/final.sha FORCE
	@$(call content_stamp,$@,flow/gds.py $<)

$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/gds.sha | $(PARTITION_DIR)/final.odb
	$(call stream,$(PARTITION_DIR)/final.def,$(KIT_LEFS),$(KIT_GDS),$@)

# Partition views for the top, from the routed partition
# Each corner's Liberty model is written in a session of its own.
PARTITION_VIEWS := $(VIEWS_DIR)/ldc_partition.lef $(foreach corner,$(CORNERS),$(VIEWS_DIR)/ldc_partition_$(corner).lib)

$(PARTITION_DIR)/views.sha: $(PARTITION_DIR)/final.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/ldc_partition.tcl flow/views.tcl \
	  constraints/ldc_partition/func.sdc constraints/ldc_partition/shift.sdc constraints/ldc_partition/capture.sdc constraints/boundary.sdc $<)

$(PARTITION_VIEWS): export FLOW_LEVEL = ldc_partition
$(PARTITION_VIEWS): export FLOW_RESULTS = $(PARTITION_DIR)
$(PARTITION_VIEWS): export FLOW_SDC = constraints/ldc_partition/func.sdc
$(PARTITION_VIEWS): export FLOW_VIEWS = $(VIEWS_DIR)

$(VIEWS_DIR)/ldc_partition.lef $(VIEWS_DIR)/ldc_partition_slow_1p08V_125C.lib &: export FLOW_CORNER = slow
$(VIEWS_DIR)/ldc_partition.lef $(VIEWS_DIR)/ldc_partition_slow_1p08V_125C.lib &: \
  $(PARTITION_DIR)/views.sha | $(PARTITION_DIR)/final.odb
	$(call pnr,flow/views.tcl,$(PARTITION_DIR)/views_slow.log)

$(VIEWS_DIR)/ldc_partition_typ_1p20V_25C.lib: export FLOW_CORNER = typ
$(VIEWS_DIR)/ldc_partition_typ_1p20V_25C.lib: $(PARTITION_DIR)/views.sha | $(PARTITION_DIR)/final.odb
	$(call pnr,flow/views.tcl,$(PARTITION_DIR)/views_typ.log)

$(VIEWS_DIR)/ldc_partition_fast_1p32V_m40C.lib: export FLOW_CORNER = fast
$(VIEWS_DIR)/ldc_partition_fast_1p32V_m40C.lib: $(PARTITION_DIR)/views.sha | $(PARTITION_DIR)/final.odb
	$(call pnr,flow/views.tcl,$(PARTITION_DIR)/views_fast.log)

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

# Top clock trunk and trees
$(TOP_DIR)/cts.sha: $(TOP_DIR)/place.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) $(FLOW_CLOCKS) flow/settings/mudstone_ldc.tcl flow/cts_top.tcl \
	  constraints/mudstone_ldc/func.sdc constraints/mudstone_ldc/shift.sdc constraints/mudstone_ldc/capture.sdc constraints/boundary.sdc $<)

$(TOP_DIR)/cts.odb: export FLOW_LEVEL = mudstone_ldc
$(TOP_DIR)/cts.odb: export FLOW_RESULTS = $(TOP_DIR)
$(TOP_DIR)/cts.odb: export FLOW_SDC = constraints/mudstone_ldc/func.sdc
$(TOP_DIR)/cts.odb: export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sha | $(TOP_DIR)/place.odb
	$(call pnr,flow/cts_top.tcl,$(TOP_DIR)/cts.log)

# Top routing
$(TOP_DIR)/route.sha: $(TOP_DIR)/cts.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/mudstone_ldc.tcl flow/route.tcl \
	  constraints/mudstone_ldc/func.sdc constraints/mudstone_ldc/shift.sdc constraints/mudstone_ldc/capture.sdc constraints/boundary.sdc $<)

$(TOP_DIR)/route.odb: export FLOW_LEVEL = mudstone_ldc
$(TOP_DIR)/route.odb: export FLOW_RESULTS = $(TOP_DIR)
$(TOP_DIR)/route.odb: export FLOW_SDC = constraints/mudstone_ldc/func.sdc
$(TOP_DIR)/route.odb: export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sha | $(TOP_DIR)/cts.odb
	$(call pnr,flow/route.tcl,$(TOP_DIR)/route.log)

# Top final database, DEF, netlist and GDS, with the partition's GDS merged in
$(TOP_DIR)/final.sha: $(TOP_DIR)/route.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/mudstone_ldc.tcl flow/final.tcl \
	  constraints/mudstone_ldc/func.sdc constraints/mudstone_ldc/shift.sdc constraints/mudstone_ldc/capture.sdc constraints/boundary.sdc $<)

$(TOP_DIR)/final.odb: export FLOW_LEVEL = mudstone_ldc
$(TOP_DIR)/final.odb: export FLOW_RESULTS = $(TOP_DIR)
$(TOP_DIR)/final.odb: export FLOW_SDC = constraints/mudstone_ldc/func.sdc
$(TOP_DIR)/final.odb: export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sha | $(TOP_DIR)/route.odb
	$(call pnr,flow/final.tcl,$(TOP_DIR)/final.log)

$(TOP_DIR)/gds.sha: $(TOP_DIR)/final.sha $(PARTITION_DIR)/gds.sha FORCE
	@$(call content_stamp,$@,flow/gds.py $(TOP_DIR)/final.sha $(PARTITION_DIR)/gds.sha)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.sha | $(TOP_DIR)/final.odb $(PARTITION_DIR)/final.gds
	$(call stream,$(TOP_DIR)/final.def,$(KIT_LEFS) $(VIEWS_DIR)/ldc_partition.lef,$(KIT_GDS) $(PARTITION_DIR)/final.gds,$@)

# Top views for the chip, from the routed top
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_VIEWS := $(TOP_VIEWS_DIR)/mudstone_ldc.lef $(foreach corner,$(CORNERS),$(TOP_VIEWS_DIR)/mudstone_ldc_$(corner).lib)

$(TOP_DIR)/views.sha: $(TOP_DIR)/final.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/mudstone_ldc.tcl flow/views.tcl \
	  constraints/mudstone_ldc/func.sdc constraints/mudstone_ldc/shift.sdc constraints/mudstone_ldc/capture.sdc constraints/boundary.sdc $<)

$(TOP_VIEWS): export FLOW_LEVEL = mudstone_ldc
$(TOP_VIEWS): export FLOW_RESULTS = $(TOP_DIR)
$(TOP_VIEWS): export FLOW_SDC = constraints/mudstone_ldc/func.sdc
$(TOP_VIEWS): export FLOW_VIEWS = $(TOP_VIEWS_DIR)
$(TOP_VIEWS): export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)

$(TOP_VIEWS_DIR)/mudstone_ldc.lef $(TOP_VIEWS_DIR)/mudstone_ldc_slow_1p08V_125C.lib &: export FLOW_CORNER = slow
$(TOP_VIEWS_DIR)/mudstone_ldc.lef $(TOP_VIEWS_DIR)/mudstone_ldc_slow_1p08V_125C.lib &: \
  $(TOP_DIR)/views.sha | $(TOP_DIR)/final.odb
	$(call pnr,flow/views.tcl,$(TOP_DIR)/views_slow.log)

$(TOP_VIEWS_DIR)/mudstone_ldc_typ_1p20V_25C.lib: export FLOW_CORNER = typ
$(TOP_VIEWS_DIR)/mudstone_ldc_typ_1p20V_25C.lib: $(TOP_DIR)/views.sha | $(TOP_DIR)/final.odb
	$(call pnr,flow/views.tcl,$(TOP_DIR)/views_typ.log)

$(TOP_VIEWS_DIR)/mudstone_ldc_fast_1p32V_m40C.lib: export FLOW_CORNER = fast
$(TOP_VIEWS_DIR)/mudstone_ldc_fast_1p32V_m40C.lib: $(TOP_DIR)/views.sha | $(TOP_DIR)/final.odb
	$(call pnr,flow/views.tcl,$(TOP_DIR)/views_fast.log)

# Hand-off
# Each level's database (DEF), GDS, abstract, timing model at every corner,
# netlist, parasitics at every corner, the constraints of every mode as they
# read on the final layout, the scan chains, and the IR drop reports of the
# functional workload and of shift, with each level's timing models checked
# against its flat timing and a manifest. The files follow the
# flow's stage keys, so an out-of-date stage is rebuilt first. The IR reports
# come from sign-off runs, which make does not start: a missing report, or
# one of another layout, fails the target.
#
#   make handoff HANDOFF_RUN=024
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_RUN ?=
MODES := func shift capture
SPEF_CORNERS := slow typ fast

# Run folders of the IR reports, one for each level and mode: the whole
# sign-off runs (make signoff) for the workload, make power-shift for shift.
# A run of the power and IR checks alone serves as well. Both top
# configurations state the partitions' power, which their Liberty models
# lack. For example
#   make handoff HANDOFF_RUN=031 HANDOFF_IR_FUNC_mudstone_ldc=build/signoff/mudstone_ldc-power
HANDOFF_IR_FUNC_ldc_partition ?= $(SIGNOFF_DIR)/ldc_partition
HANDOFF_IR_FUNC_mudstone_ldc ?= $(SIGNOFF_DIR)/mudstone_ldc
HANDOFF_IR_SHIFT_ldc_partition ?= $(POWER_DIR)/ldc_partition-shift
HANDOFF_IR_SHIFT_mudstone_ldc ?= $(POWER_DIR)/mudstone_ldc-shift

# $(call handoff_level,LEVEL,PARTITION_VIEWS_FOR_ITS_SESSIONS,CHAIN_OPTIONS,RESULTS,HANDOFF,FILES,IR_FUNC,IR_SHIFT)
# RESULTS is the level's layout folder, HANDOFF the release's hand-off
# folder, FILES the variable that collects its files, and IR_FUNC and
# IR_SHIFT the variables that name the runs of its IR reports.
define handoff_level
$(5)/$(1)/$(1).gds: $(4)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(5)/$(1)/$(1).v $(5)/$(1)/$(1).def: $(5)/$(1)/$(1).%: $(4)/final.odb
	mkdir -p $$(@D)
	cp $(4)/final.$$* $$@

$(5)/$(1)/$(1)_scan_chains.def: $(4)/final.odb
	mkdir -p $$(@D)
	cp $(4)/scan_chains.def $$@

$(5)/$(1)/$(1)_scan_chains.txt: $(4)/final.odb scripts/scan_chain_table.py scripts/check_chains.py \
  | $(PARTITION_DIR)/final.odb
	mkdir -p $$(@D)
	python3 scripts/scan_chain_table.py $(4)/final.v $(4)/scan_chains.def $(3) --out $$@

$(5)/$(1)/$(1).lef: $(4)/views/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(5)/$(1)/$(1)_%.lib: $(4)/views/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

$(5)/$(1)/$(1)_%.spef: export FLOW_LEVEL = $(1)
$(5)/$(1)/$(1)_%.spef: export FLOW_RESULTS = $(4)
$(5)/$(1)/$(1)_%.spef: export FLOW_CORNER = $$*
$(5)/$(1)/$(1)_%.spef: export FLOW_SPEF = $$@
$(5)/$(1)/$(1)_%.spef: flow/spef.tcl $(4)/final.sha | $(4)/final.odb
	mkdir -p $$(@D)
	$$(call pnr,flow/spef.tcl,$(5)/logs/$(1)_spef_$$*.log)

$(5)/$(1)/$(1)_%.sdc: export FLOW_LEVEL = $(1)
$(5)/$(1)/$(1)_%.sdc: export FLOW_RESULTS = $(4)
$(5)/$(1)/$(1)_%.sdc: export FLOW_SDC = constraints/$(1)/$$*.sdc
$(5)/$(1)/$(1)_%.sdc: export FLOW_SDC_OUT = $$@
$(5)/$(1)/$(1)_%.sdc: export FLOW_PARTITION_VIEWS = $(2)
$(5)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc constraints/boundary.sdc flow/sdc.tcl $(4)/final.sha \
  | $(4)/final.odb
	mkdir -p $$(@D)
	$$(call pnr,flow/sdc.tcl,$(5)/logs/$(1)_sdc_$$*.log)

# Checked against the layout on every call, since the runs are not make's
$(5)/$(1)/$(1)_ir_func.rpt: $(4)/final.odb FORCE
	mkdir -p $$(@D)
	python3 scripts/handoff_ir.py $$($(strip $(7))) --def $(4)/final.def --mode func --out $$@

$(5)/$(1)/$(1)_ir_shift.rpt: $(4)/final.odb FORCE
	mkdir -p $$(@D)
	python3 scripts/handoff_ir.py $$($(strip $(8))) --def $(4)/final.def --mode shift --out $$@

$(6) += $(addprefix $(5)/$(1)/$(1),.def .gds .lef .v _scan_chains.def _scan_chains.txt \
  $(foreach corner,$(CORNERS),_$(corner).lib) $(foreach corner,$(SPEF_CORNERS),_$(corner).spef) \
  $(foreach mode,$(MODES),_$(mode).sdc) _ir_func.rpt _ir_shift.rpt)
endef

$(eval $(call handoff_level,ldc_partition,,,$(PARTITION_DIR),$(HANDOFF_DIR),HANDOFF_FILES,HANDOFF_IR_FUNC_ldc_partition,\
  HANDOFF_IR_SHIFT_ldc_partition))
$(eval $(call handoff_level,mudstone_ldc,$(VIEWS_DIR),--partition-chains $(PARTITION_DIR)/scan_chains.def \
  --lef $(VIEWS_DIR)/ldc_partition.lef,$(TOP_DIR),$(HANDOFF_DIR),HANDOFF_FILES,HANDOFF_IR_FUNC_mudstone_ldc,\
  HANDOFF_IR_SHIFT_mudstone_ldc))

# Capture-mode models of the top, for the chip's test-mode timing
# The functional models see scan_en only at the shift phase gates, while
# in capture test_clk also reaches the functional clock gates and registers
# through the group clock muxes. Each corner runs in a session of its own.
TOP_CAPTURE_VIEWS := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/mudstone_ldc/mudstone_ldc_capture_$(corner).lib)

$(TOP_CAPTURE_VIEWS): export FLOW_LEVEL = mudstone_ldc
$(TOP_CAPTURE_VIEWS): export FLOW_RESULTS = $(TOP_DIR)
$(TOP_CAPTURE_VIEWS): export FLOW_SDC = constraints/mudstone_ldc/capture.sdc
$(TOP_CAPTURE_VIEWS): export FLOW_VIEWS = $(HANDOFF_DIR)/mudstone_ldc
$(TOP_CAPTURE_VIEWS): export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(TOP_CAPTURE_VIEWS): export FLOW_VIEW_MODE = capture
$(TOP_CAPTURE_VIEWS): export FLOW_CORNER = $(firstword $(subst _, ,$*))
$(TOP_CAPTURE_VIEWS): $(HANDOFF_DIR)/mudstone_ldc/mudstone_ldc_capture_%.lib: flow/views.tcl \
  constraints/mudstone_ldc/capture.sdc constraints/boundary.sdc $(TOP_DIR)/final.sha | $(TOP_DIR)/final.odb
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call pnr,flow/views.tcl,$(HANDOFF_LOGS)/mudstone_ldc_capture_views_$*.log)

HANDOFF_FILES += $(TOP_CAPTURE_VIEWS)

# Timing models against each level's own flat timing
# A few arcs at the slow and fast corners, each timed through the model and
# through the final netlists with their parasitics (at the top, the
# partitions' too), under the same constraints. The bound is 20 ps, 40% of
# the 50 ps hold uncertainty that every clock carries, so that a model
# error stays well inside the margin that the level above keeps.
VIEW_BOUND_PS := 20
VIEW_CHECKS := $(foreach level,ldc_partition mudstone_ldc,$(HANDOFF_DIR)/$(level)/$(level)_liberty_check.tsv)
VIEW_CHECK_INPUTS = scripts/liberty_check.py scripts/liberty_check.tcl signoff/pending constraints/boundary.sdc \
  constraints/$(1)/func.sdc constraints/$(1)/capture.sdc \
  $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v _slow.spef _fast.spef _slow_1p08V_125C.lib _fast_1p32V_m40C.lib)

$(HANDOFF_DIR)/ldc_partition/ldc_partition_liberty_check.tsv: $(call VIEW_CHECK_INPUTS,ldc_partition)
	python3 scripts/liberty_check.py --level ldc_partition --netlist $(HANDOFF_DIR)/ldc_partition/ldc_partition.v \
	  --views $(HANDOFF_DIR)/ldc_partition --work $(HANDOFF_LOGS)/liberty_check --bound-ps $(VIEW_BOUND_PS) \
	  --pending signoff/pending --out $@

$(HANDOFF_DIR)/mudstone_ldc/mudstone_ldc_liberty_check.tsv: $(call VIEW_CHECK_INPUTS,mudstone_ldc) \
  $(addprefix $(HANDOFF_DIR)/ldc_partition/ldc_partition,.v _slow.spef _fast.spef) $(TOP_CAPTURE_VIEWS)
	python3 scripts/liberty_check.py --level mudstone_ldc --netlist $(HANDOFF_DIR)/mudstone_ldc/mudstone_ldc.v \
	  --views $(HANDOFF_DIR)/mudstone_ldc --partition-views $(HANDOFF_DIR)/ldc_partition --capture-models \
	  --work $(HANDOFF_LOGS)/liberty_check --bound-ps $(VIEW_BOUND_PS) --pending signoff/pending --out $@

.PHONY: check-views
check-views: $(VIEW_CHECKS)

HANDOFF_FILES += $(VIEW_CHECKS)

# Written last, and again on every call, with the checkout's commit
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --root $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --out $@ $(HANDOFF_FILES)

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# Figures for the integration notes: pins by edge and layer with the supply
# taps, the current through each tap at the workload and in shift, from the
# same runs as the hand-off's IR reports, and the insertion delay's spread
# at each corner
INTEGRATION_DIR := build/integration

.PHONY: integration-figures
integration-figures: insertion-delay
	mkdir -p $(INTEGRATION_DIR)
	python3 scripts/pins_by_edge.py $(TOP_DIR)/final.def --out $(INTEGRATION_DIR)/mudstone_ldc_pins.tsv
	python3 scripts/pins_by_edge.py $(PARTITION_DIR)/final.def --out $(INTEGRATION_DIR)/ldc_partition_pins.tsv
	python3 scripts/tap_currents.py $(TOP_DIR)/final.def --run workload=$(HANDOFF_IR_FUNC_mudstone_ldc) \
	  --run shift=$(HANDOFF_IR_SHIFT_mudstone_ldc) --out $(INTEGRATION_DIR)/mudstone_ldc_taps.tsv
	python3 scripts/insertion_spread.py --reports $(FLAT_DIR) --out $(INTEGRATION_DIR)/insertion_spread.tsv

# Floorplan targets on both levels: the placed design, and the final
# layout's cells for the utilization
check-floorplan: $(PARTITION_DIR)/final.odb $(TOP_DIR)/final.odb
	FLOW_LEVEL=ldc_partition FLOW_RESULTS=$(PARTITION_DIR) FLOW_DEF=$(PARTITION_DIR)/place.def \
	  FLOW_FINAL_DEF=$(PARTITION_DIR)/final.def \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl
	FLOW_LEVEL=mudstone_ldc FLOW_RESULTS=$(TOP_DIR) FLOW_DEF=$(TOP_DIR)/place.def FLOW_PARTITION_VIEWS=$(VIEWS_DIR) \
	  FLOW_FINAL_DEF=$(TOP_DIR)/final.def \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# Layout pictures for the documents
pictures: doc/images/ldc_partition.png doc/images/mudstone_ldc.png

doc/images/ldc_partition.png: $(PARTITION_DIR)/final.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=ldc_partition FLOW_RESULTS=$(PARTITION_DIR) \
	  FLOW_DEF=$(PARTITION_DIR)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_PIXELS=400 \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(PARTITION_DIR)/picture.log 2>&1

doc/images/mudstone_ldc.png: $(TOP_DIR)/final.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=mudstone_ldc FLOW_RESULTS=$(TOP_DIR) FLOW_PARTITION_VIEWS=$(VIEWS_DIR) \
	  FLOW_DEF=$(TOP_DIR)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_PIXELS=900 \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# Unit benches: every tests/unit/NAME_tb.sv, built and run on the RTL of
# a source tree. A bench that does not build or does not end with PASS fails.
UNIT_DIR := build/unit
UNITS ?=

# $(call unit_benches,SOURCE_ROOT,BUILD_DIR)
# The benches are listed when the recipe runs; UNITS narrows the list.
define unit_benches
@mkdir -p $(2); failed=0; count=0; \
for bench in $(1)/tests/unit/*_tb.sv; do \
  unit=$$(basename $$bench _tb.sv); \
  if [ -n "$(UNITS)" ] && ! echo " $(UNITS) " | grep -q " $$unit "; then continue; fi; \
  count=$$((count + 1)); \
  if UNIT_BUILD_DIR=$(abspath $(2)) bash $(1)/tests/unit/run.sh $$unit > $(2)/$$unit.log 2>&1; then \
    echo "PASS unit $$unit"; else echo "FAIL unit $$unit, log $(2)/$$unit.log"; failed=1; fi; \
done; \
if [ $$count -eq 0 ]; then echo "FAIL unit: no bench found in $(1)/tests/unit"; exit 1; fi; \
exit $$failed
endef

.PHONY: unit
unit:
	$(call unit_benches,.,$(UNIT_DIR))

# Every landing's checks (the test command that CI runs)
.PHONY: ci
ci:
	bash scripts/ci.sh

# Sign-off
# Both levels are built again from the committed files, the project's own
# checks run on them, and every sign-off configuration runs whole, one at a time and
# the partition first, since the top's run reads the partition's verdict.
# Each step runs even when an earlier one failed. The shift
# configurations' own power feeds the merged shift grid.
SIGNOFF_DIR := build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIGS := ldc_partition mudstone_ldc ldc_partition.shift mudstone_ldc.shift
SIGNOFF_STEPS := unit check-floorplan check-chains checks equiv power-func ir-merged check-tm2-spacing check-antenna \
  $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) ir-merged-shift

.PHONY: signoff
signoff:
	rm -f $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_DIR)/$(config).log)
	$(MAKE) clean
	$(MAKE) flow
	$(MAKE) -k $(SIGNOFF_STEPS); status=$$?; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    echo "$$config: $$(grep -s '^SIGNOFF ' $(SIGNOFF_DIR)/$$config.log | tail -1 | grep . || echo no verdict)"; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "NOT SIGNED OFF: a check failed or a configuration did not say SIGNOFF PASS"; fi; \
	  exit $$status

# OPEN and PARTIAL exit 0 from the command, and count as not signed off here.
signoff-run-%:
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_DIR)/$*.log
	@grep '^SIGNOFF ' $(SIGNOFF_DIR)/$*.log | tail -1 | grep -q '^SIGNOFF PASS\( \|$$\)' \
	  || { echo "$*: not signed off"; exit 1; }
