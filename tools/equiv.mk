# Equivalence of each level's final netlist with its RTL, included by the root Makefile

EQUIV_DIR := build/equiv
EQUIV_BUDGET_S ?= 900
EQUIV_THREADS ?= $(THREADS)
EQUIV_CONSTANTS := scan_en=0 test_mode=0

EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_CELLS := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_BANK := $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_FIFO := $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

EQUIV_LIBS_ldc_partition := $(EQUIV_CELLS) $(EQUIV_BANK)
EQUIV_LIBS_mudstone_ldc := $(EQUIV_CELLS) $(EQUIV_BANK) $(EQUIV_FIFO)
EQUIV_REF_ldc_partition :=
EQUIV_REF_mudstone_ldc := --blackbox ldc_partition

# The flow puts the top's own scan segments ahead of partition 3, whose
# scan_in the RTL takes from the port. The copy of the final netlist takes
# it from the port too, since only the functional logic is compared.
EQUIV_FINAL_ldc_partition :=
EQUIV_FINAL_mudstone_ldc := --connect u_part3.scan_in=scan_in

# $(call equiv_job,NAME,JOB,GOLDEN,CANDIDATE,OPTIONS,LEVEL)
define equiv_job
python3 tools/equiv.py job $(EQUIV_DIR)/$(1)/$(2).yaml --design designs/$(1).json --top $(6) \
  --golden in/$(3) --candidate in/$(4) --boxes in/ref.v.boxes $(foreach lib,$(EQUIV_LIBS_$(6)),--lib $(lib)) \
  $(foreach constant,$(EQUIV_CONSTANTS),--constant $(constant)) --threads $(EQUIV_THREADS) \
  --budget $(EQUIV_BUDGET_S) $(5)
endef

# A single job from the reference to the final netlist found no answer on the
# partition, so each level's proof passes through its synthesized netlist.
# $(call equiv_design,NAME,LEVEL,RTL_FILES,SYNTH_FOLDER,FINAL_NETLIST)
define equiv_design
.PHONY: equiv-$(1)
equiv-$(1):
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTH) ref --top $(2) $(EQUIV_REF_$(2)) $(foreach lib,$(EQUIV_LIBS_$(2)),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$(1)/findings.txt -o $(EQUIV_DIR)/$(1)/in/ref.v $(3) \
	  > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -30 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	cp -r $(4)/stages $(EQUIV_DIR)/$(1)/in/stages
	python3 tools/equiv.py netlist $(4)/synth.v $(EQUIV_DIR)/$(1)/in/synth.v --remove-port scan_out
	python3 tools/equiv.py netlist $(5) $(EQUIV_DIR)/$(1)/in/final.v --remove-port scan_out \
	  $(EQUIV_FINAL_$(2))
	$(call equiv_job,$(1),synth,ref.v,synth.v,--reference --hints in/stages,$(2))
	$(call equiv_job,$(1),final,synth.v,final.v,,$(2))
	$$(call prove,$(EQUIV_DIR)/$(1),synth)
	$$(call prove,$(EQUIV_DIR)/$(1),final)
endef

$(eval $(call equiv_design,ldc_partition,ldc_partition,$(PARTITION_RTL),$(SYNTH_DIR)/ldc_partition,$(PNR_DIR)/ldc_partition/final.v))
$(eval $(call equiv_design,mudstone_ldc,mudstone_ldc,$(TOP_RTL),$(SYNTH_DIR)/mudstone_ldc,$(PNR_DIR)/mudstone_ldc/final.v))

.PHONY: equiv
equiv: equiv-ldc_partition equiv-mudstone_ldc
