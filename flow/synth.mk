# Synthesis of both levels, included by the root Makefile

SYNTH_DIR := build/synth

# RTL file lists come from the design files that sign-off reads too
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

PARTITION_RTL = $(call design_files,ldc_partition)
TOP_RTL = $(call design_files,mudstone_ldc)

# Liberty view of the placed partition, once the physical flow has written one
PARTITION_LIB ?= $(wildcard build/pnr/ldc_partition/views/ldc_partition_slow_1p08V_125C.lib)

# A stage reruns when the content of its inputs changes, whatever their dates.
# $(call content_stamp,STAMP,FILES)
define content_stamp
mkdir -p $(dir $(1))
cat $(2) | sha256sum > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth synth-partition synth-top FORCE
FORCE:
synth: synth-partition synth-top
synth-partition: $(SYNTH_DIR)/ldc_partition/synth.v
synth-top: $(SYNTH_DIR)/mudstone_ldc/synth.v

SYNTH_COMMON = tools/synth.tcl tools/tools.mk flow/synth.mk constraints/boundary.sdc

$(SYNTH_DIR)/ldc_partition/inputs.sha: FORCE
	@$(call content_stamp,$@,designs/ldc_partition.json $(PARTITION_RTL) $(SYNTH_COMMON) constraints/ldc_partition/func.sdc)

$(SYNTH_DIR)/mudstone_ldc/inputs.sha: FORCE
	@$(call content_stamp,$@,designs/mudstone_ldc.json $(TOP_RTL) $(SYNTH_COMMON) constraints/mudstone_ldc/func.sdc $(PARTITION_LIB))

$(SYNTH_DIR)/ldc_partition/synth.v: $(SYNTH_DIR)/ldc_partition/inputs.sha
	$(call synthesize,ldc_partition,$(@D),$(PARTITION_RTL),)
	@cat $(@D)/cell_counts.txt

$(SYNTH_DIR)/mudstone_ldc/synth.v: $(SYNTH_DIR)/mudstone_ldc/inputs.sha
	$(call synthesize,mudstone_ldc,$(@D),$(TOP_RTL),$(PARTITION_LIB))
	@cat $(@D)/cell_counts.txt
