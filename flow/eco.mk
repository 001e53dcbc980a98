# Release 1.1, an ECO on release 1.0's routed top. The tree's RTL now holds
# release 1.1's changes, so these patches no longer apply and the Makefile
# does not include this file. It runs as it stands at commit b196e27.
#
#   make eco-source    the patched copy of rtl/, tb/, model/ and tests/
#   make eco-synth     its synthesis, in a folder of its own
#   make eco           the ECO on release 1.0's routed top, to GDS
#   make equiv-mudstone_ldc_eco   its netlist against the patched RTL
#
# Release 1.0's sources, synthesis and layout are never written here, so
# make flow keeps giving release 1.0.

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_SYNTH_DIR := $(ECO_DIR)/synth/mudstone_ldc
ECO_TOP_DIR := $(ECO_DIR)/pnr/mudstone_ldc
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model tests

.PHONY: eco eco-source eco-synth eco-place eco-route eco-final

eco-source: $(ECO_SOURCE)/source.sha
eco-synth: $(ECO_SYNTH_DIR)/synth.v
eco-place: $(ECO_TOP_DIR)/eco_place.odb
eco-route: $(ECO_TOP_DIR)/eco_route.odb
eco-final: $(ECO_TOP_DIR)/final.gds
eco: eco-final

# Unit benches on the patched copy
.PHONY: unit-eco
unit-eco: $(ECO_SOURCE)/source.sha
	$(call unit_benches,$(ECO_SOURCE),$(ECO_DIR)/unit)

# Patched copy
# The copy is made again from the committed trees whenever a patch or a
# source file changes. CI checks it from two make processes at once, so
# each hashes into a file of its own.
$(ECO_SOURCE)/source.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@new=$(ECO_DIR)/source.sha.$$$$; \
	find $(ECO_TREES) -type f | sort | xargs cat $(ECO_PATCHES) | sha256sum > $$new; \
	if [ -f $@ ] && cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r $(ECO_TREES) $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done && \
	  mv $$new $@ && echo "eco: $(ECO_SOURCE) patched with $(ECO_PATCHES)"; fi

# Synthesis of the patched top, against the same partition model as release 1.0
ECO_RTL = $(call design_files,mudstone_ldc_eco)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SOURCE)/source.sha FORCE | $(PARTITION_VIEWS)
	@$(call content_stamp,$@,designs/mudstone_ldc_eco.json $< $(SYNTH_COMMON) constraints/mudstone_ldc/func.sdc \
	  $(PARTITION_LIB))

$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/inputs.sha
	$(call synthesize,mudstone_ldc,$(@D),$(ECO_RTL),$(PARTITION_LIB))
	@cat $(@D)/cell_counts.txt

# ECO placement: new cells in place of fillers, every release 1.0 cell fixed
ECO_INPUTS := $(FLOW_COMMON) flow/settings/mudstone_ldc.tcl constraints/mudstone_ldc/func.sdc \
  constraints/mudstone_ldc/shift.sdc constraints/mudstone_ldc/capture.sdc constraints/boundary.sdc \
  flow/eco_common.tcl flow/eco_blocked.py flow/eco_guard.py flow/scan/clock_roots.tcl

$(ECO_TOP_DIR)/eco_place.sha: $(TOP_DIR)/final.sha FORCE
	@$(call content_stamp,$@,$(ECO_INPUTS) flow/eco_place.tcl $<)

$(ECO_TOP_DIR)/eco_place.odb: export FLOW_LEVEL = mudstone_ldc
$(ECO_TOP_DIR)/eco_place.odb: export FLOW_RESULTS = $(ECO_TOP_DIR)
$(ECO_TOP_DIR)/eco_place.odb: export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(ECO_TOP_DIR)/eco_place.odb: export ECO_START = $(TOP_DIR)/final.odb
$(ECO_TOP_DIR)/eco_place.odb: export ECO_START_CHAINS = $(TOP_DIR)/scan_chains.def
$(ECO_TOP_DIR)/eco_place.odb: $(ECO_TOP_DIR)/eco_place.sha | $(TOP_DIR)/final.odb
	$(call pnr,flow/eco_place.tcl,$(ECO_TOP_DIR)/eco_place.log)

# ECO routing of the changed nets, and repair of the new logic's paths
$(ECO_TOP_DIR)/eco_route.sha: $(ECO_TOP_DIR)/eco_place.sha FORCE
	@$(call content_stamp,$@,$(ECO_INPUTS) flow/eco_route.tcl $<)

$(ECO_TOP_DIR)/eco_route.odb: export FLOW_LEVEL = mudstone_ldc
$(ECO_TOP_DIR)/eco_route.odb: export FLOW_RESULTS = $(ECO_TOP_DIR)
$(ECO_TOP_DIR)/eco_route.odb: export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(ECO_TOP_DIR)/eco_route.odb: export ECO_START = $(TOP_DIR)/final.odb
$(ECO_TOP_DIR)/eco_route.odb: $(ECO_TOP_DIR)/eco_route.sha | $(ECO_TOP_DIR)/eco_place.odb
	$(call pnr,flow/eco_route.tcl,$(ECO_TOP_DIR)/eco_route.log)

# Final database, DEF, netlist, parasitics and GDS of release 1.1
$(ECO_TOP_DIR)/final.sha: $(ECO_TOP_DIR)/eco_route.sha FORCE
	@$(call content_stamp,$@,$(ECO_INPUTS) flow/eco_final.tcl $<)

$(ECO_TOP_DIR)/final.odb: export FLOW_LEVEL = mudstone_ldc
$(ECO_TOP_DIR)/final.odb: export FLOW_RESULTS = $(ECO_TOP_DIR)
$(ECO_TOP_DIR)/final.odb: export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/final.sha | $(ECO_TOP_DIR)/eco_route.odb
	$(call pnr,flow/eco_final.tcl,$(ECO_TOP_DIR)/final.log)

$(ECO_TOP_DIR)/gds.sha: $(ECO_TOP_DIR)/final.sha $(PARTITION_DIR)/gds.sha FORCE
	@$(call content_stamp,$@,flow/gds.py $(ECO_TOP_DIR)/final.sha $(PARTITION_DIR)/gds.sha)

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/gds.sha | $(ECO_TOP_DIR)/final.odb $(PARTITION_DIR)/final.gds
	$(call stream,$(ECO_TOP_DIR)/final.def,$(KIT_LEFS) $(VIEWS_DIR)/ldc_partition.lef,$(KIT_GDS) $(PARTITION_DIR)/final.gds,$@)

# Abstract and timing models of release 1.1's top, for its hand-off, as
# release 1.0's are made: one corner a session
ECO_VIEWS_DIR := $(ECO_TOP_DIR)/views
ECO_VIEWS := $(ECO_VIEWS_DIR)/mudstone_ldc.lef $(foreach corner,$(CORNERS),$(ECO_VIEWS_DIR)/mudstone_ldc_$(corner).lib)

$(ECO_TOP_DIR)/views.sha: $(ECO_TOP_DIR)/final.sha FORCE
	@$(call content_stamp,$@,$(FLOW_COMMON) flow/settings/mudstone_ldc.tcl flow/views.tcl \
	  constraints/mudstone_ldc/func.sdc constraints/mudstone_ldc/shift.sdc constraints/mudstone_ldc/capture.sdc \
	  constraints/boundary.sdc $<)

$(ECO_VIEWS): export FLOW_LEVEL = mudstone_ldc
$(ECO_VIEWS): export FLOW_RESULTS = $(ECO_TOP_DIR)
$(ECO_VIEWS): export FLOW_SDC = constraints/mudstone_ldc/func.sdc
$(ECO_VIEWS): export FLOW_VIEWS = $(ECO_VIEWS_DIR)
$(ECO_VIEWS): export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)

$(ECO_VIEWS_DIR)/mudstone_ldc.lef $(ECO_VIEWS_DIR)/mudstone_ldc_slow_1p08V_125C.lib &: export FLOW_CORNER = slow
$(ECO_VIEWS_DIR)/mudstone_ldc.lef $(ECO_VIEWS_DIR)/mudstone_ldc_slow_1p08V_125C.lib &: \
  $(ECO_TOP_DIR)/views.sha | $(ECO_TOP_DIR)/final.odb
	$(call pnr,flow/views.tcl,$(ECO_TOP_DIR)/views_slow.log)

$(ECO_VIEWS_DIR)/mudstone_ldc_typ_1p20V_25C.lib: export FLOW_CORNER = typ
$(ECO_VIEWS_DIR)/mudstone_ldc_typ_1p20V_25C.lib: $(ECO_TOP_DIR)/views.sha | $(ECO_TOP_DIR)/final.odb
	$(call pnr,flow/views.tcl,$(ECO_TOP_DIR)/views_typ.log)

$(ECO_VIEWS_DIR)/mudstone_ldc_fast_1p32V_m40C.lib: export FLOW_CORNER = fast
$(ECO_VIEWS_DIR)/mudstone_ldc_fast_1p32V_m40C.lib: $(ECO_TOP_DIR)/views.sha | $(ECO_TOP_DIR)/final.odb
	$(call pnr,flow/views.tcl,$(ECO_TOP_DIR)/views_fast.log)

# Equivalence of the ECO's netlist with the patched RTL, through its synthesis
$(eval $(call equiv_design,mudstone_ldc_eco,mudstone_ldc,$(ECO_RTL),$(ECO_SYNTH_DIR),$(ECO_TOP_DIR)/final.v))
equiv-mudstone_ldc_eco: $(ECO_SOURCE)/source.sha

# The project's own checks on release 1.1's layout: scan shift through every
# chain, the reset check, hold buffers, insertion delay, flat timing and
# shift hold, chains, floorplan, TopMetal2 spacing, and the merged grid's
# drop with the 1.1 configurations' own power. The partition's power comes
# from its own runs, which release 1.1 leaves as they are. The floorplan's
# pin, layer and halo items read release 1.0's placed design, which the
# frozen check holds the ECO to, and its utilization the ECO's layout.
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_POWER_DIR := $(ECO_DIR)/power

.PHONY: eco-checks eco-power eco-ir-merged
eco-checks:
	status=0; \
	$(MAKE) -k checks shift-hold CHECK_TOP_DIR=$(ECO_TOP_DIR) CHECK_DIR=$(ECO_CHECK_DIR) || status=1; \
	python3 scripts/check_chains.py $(ECO_TOP_DIR)/final.def --lef $(VIEWS_DIR)/ldc_partition.lef || status=1; \
	FLOW_LEVEL=mudstone_ldc FLOW_RESULTS=$(ECO_TOP_DIR) FLOW_DEF=$(TOP_DIR)/place.def FLOW_PARTITION_VIEWS=$(VIEWS_DIR) \
	  FLOW_FINAL_DEF=$(ECO_TOP_DIR)/final.def \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) check-tm2-spacing TM2_GDS=$(ECO_TOP_DIR)/final.gds || status=1; \
	exit $$status

# The strict antenna check on release 1.1's GDS, about 35 minutes
.PHONY: eco-antenna
eco-antenna:
	$(MAKE) check-antenna ANTENNA_GDS=$(ECO_TOP_DIR)/final.gds CHECK_DIR=$(ECO_CHECK_DIR)

eco-power:
	signoff run signoff/mudstone_ldc.eco.toml --only power,ir -j $(THREADS) --out $(ECO_POWER_DIR)/mudstone_ldc-power
	signoff run signoff/mudstone_ldc.eco-shift.toml --only power,ir -j $(THREADS) --out $(ECO_POWER_DIR)/mudstone_ldc-shift

eco-ir-merged:
	python3 scripts/ir_merged.py --top-def $(ECO_TOP_DIR)/final.def --partition-def $(PARTITION_DIR)/final.def \
	  --top-power $(ECO_POWER_DIR)/mudstone_ldc-power/power/instances.tsv \
	  --partition-power $(POWER_DIR)/ldc_partition/power/instances.tsv \
	  $(foreach lef,$(IR_LEFS),--lef $(lef)) --limit $(IR_LIMIT_PCT) --scale $(IR_SCALE) --out $(ECO_DIR)/ir_merged/func \
	  --pnr "$(PNR_RUN)"
	python3 scripts/ir_merged.py --top-def $(ECO_TOP_DIR)/final.def --partition-def $(PARTITION_DIR)/final.def \
	  --top-power $(ECO_POWER_DIR)/mudstone_ldc-shift/power/instances.tsv \
	  --partition-power $(POWER_DIR)/ldc_partition-shift/power/instances.tsv \
	  $(foreach lef,$(IR_LEFS),--lef $(lef)) --limit $(IR_LIMIT_PCT) --scale $(IR_SCALE) --out $(ECO_DIR)/ir_merged/shift \
	  --pnr "$(PNR_RUN)"

# Release 1.1's hand-off
# The top from the ECO's layout (flow/eco.mk), with its abstract and timing
# models, netlist, parasitics, constraints, chains, capture models, the
# models' check and the IR reports of the 1.1 configurations' runs. The
# partition, which release 1.1 leaves as it is, goes in as release 1.0's
# hand-off has it.
#
#   make handoff-1.1 HANDOFF_RUN=055
HANDOFF_1V1_DIR := build/handoff-1.1
HANDOFF_IR_FUNC_mudstone_ldc_eco ?= $(SIGNOFF_DIR)/mudstone_ldc-eco
HANDOFF_IR_SHIFT_mudstone_ldc_eco ?= $(SIGNOFF_DIR)/mudstone_ldc-eco-shift

$(eval $(call handoff_level,mudstone_ldc,$(VIEWS_DIR),--partition-chains $(PARTITION_DIR)/scan_chains.def \
  --lef $(VIEWS_DIR)/ldc_partition.lef,$(ECO_TOP_DIR),$(HANDOFF_1V1_DIR),HANDOFF_1V1_FILES,\
  HANDOFF_IR_FUNC_mudstone_ldc_eco,HANDOFF_IR_SHIFT_mudstone_ldc_eco))

HANDOFF_1V1_PARTITION := $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_1V1_DIR)/%,$(filter $(HANDOFF_DIR)/ldc_partition/%,$(HANDOFF_FILES)))
$(HANDOFF_1V1_PARTITION): $(HANDOFF_1V1_DIR)/ldc_partition/%: $(HANDOFF_DIR)/ldc_partition/%
	mkdir -p $(@D)
	cp $< $@
HANDOFF_1V1_FILES += $(HANDOFF_1V1_PARTITION)

ECO_CAPTURE_VIEWS := $(foreach corner,$(CORNERS),$(HANDOFF_1V1_DIR)/mudstone_ldc/mudstone_ldc_capture_$(corner).lib)

$(ECO_CAPTURE_VIEWS): export FLOW_LEVEL = mudstone_ldc
$(ECO_CAPTURE_VIEWS): export FLOW_RESULTS = $(ECO_TOP_DIR)
$(ECO_CAPTURE_VIEWS): export FLOW_SDC = constraints/mudstone_ldc/capture.sdc
$(ECO_CAPTURE_VIEWS): export FLOW_VIEWS = $(HANDOFF_1V1_DIR)/mudstone_ldc
$(ECO_CAPTURE_VIEWS): export FLOW_PARTITION_VIEWS = $(VIEWS_DIR)
$(ECO_CAPTURE_VIEWS): export FLOW_VIEW_MODE = capture
$(ECO_CAPTURE_VIEWS): export FLOW_CORNER = $(firstword $(subst _, ,$*))
$(ECO_CAPTURE_VIEWS): $(HANDOFF_1V1_DIR)/mudstone_ldc/mudstone_ldc_capture_%.lib: flow/views.tcl \
  constraints/mudstone_ldc/capture.sdc constraints/boundary.sdc $(ECO_TOP_DIR)/final.sha | $(ECO_TOP_DIR)/final.odb
	mkdir -p $(@D) $(HANDOFF_1V1_DIR)/logs
	$(call pnr,flow/views.tcl,$(HANDOFF_1V1_DIR)/logs/mudstone_ldc_capture_views_$*.log)

HANDOFF_1V1_FILES += $(ECO_CAPTURE_VIEWS)

ECO_VIEW_CHECK := $(HANDOFF_1V1_DIR)/mudstone_ldc/mudstone_ldc_liberty_check.tsv
$(ECO_VIEW_CHECK): scripts/liberty_check.py scripts/liberty_check.tcl signoff/pending constraints/boundary.sdc \
  constraints/mudstone_ldc/func.sdc constraints/mudstone_ldc/capture.sdc $(ECO_CAPTURE_VIEWS) \
  $(addprefix $(HANDOFF_1V1_DIR)/mudstone_ldc/mudstone_ldc,.v _slow.spef _fast.spef _slow_1p08V_125C.lib _fast_1p32V_m40C.lib) \
  $(addprefix $(HANDOFF_1V1_DIR)/ldc_partition/ldc_partition,.v _slow.spef _fast.spef _slow_1p08V_125C.lib _fast_1p32V_m40C.lib)
	python3 scripts/liberty_check.py --level mudstone_ldc --netlist $(HANDOFF_1V1_DIR)/mudstone_ldc/mudstone_ldc.v \
	  --views $(HANDOFF_1V1_DIR)/mudstone_ldc --partition-views $(HANDOFF_1V1_DIR)/ldc_partition --capture-models \
	  --work $(HANDOFF_1V1_DIR)/logs/liberty_check --bound-ps $(VIEW_BOUND_PS) --pending signoff/pending --out $@

HANDOFF_1V1_FILES += $(ECO_VIEW_CHECK)

$(HANDOFF_1V1_DIR)/MANIFEST.txt: $(HANDOFF_1V1_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --root $(HANDOFF_1V1_DIR) --run "$(HANDOFF_RUN)" --release 1.1 --out $@ \
	  $(HANDOFF_1V1_FILES)

.PHONY: handoff-1.1
handoff-1.1: $(HANDOFF_1V1_DIR)/MANIFEST.txt
