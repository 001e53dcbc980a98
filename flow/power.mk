# Power and IR drop beside sign-off, included by the root Makefile
#
#   make power-func power-shift    each level's workload power (and shift IR drop)
#   make ir-merged ir-merged-shift drop on the merged grid of both levels
#   make check-tm2-spacing         TopMetal2 spacing of wide lines on the top's GDS
#
# Sign-off's power check writes each instance's power, and the merged run
# reads it from there. The top's shift configuration states the partition's
# shift power itself, so power-shift runs the partition first.

POWER_DIR ?= build/signoff
IR_MERGED_DIR ?= build/ir_merged
IR_STAGE ?= final
IR_LIMIT_PCT ?= 1.6
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

IR_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: power-func power-shift ir-merged ir-merged-shift check-tm2-spacing

# Workload power of each level, in folders of their own so that a whole
# sign-off run keeps its report
power-func:
	signoff run signoff/ldc_partition.toml --only power -j $(THREADS) --out $(POWER_DIR)/ldc_partition-power
	signoff run signoff/mudstone_ldc.toml --only power -j $(THREADS) --out $(POWER_DIR)/mudstone_ldc-power

power-shift:
	signoff run signoff/ldc_partition.shift.toml --only power,ir -j $(THREADS) --out $(POWER_DIR)/ldc_partition-shift
	signoff run signoff/mudstone_ldc.shift.toml --only power,ir -j $(THREADS) --out $(POWER_DIR)/mudstone_ldc-shift

# $(call ir_merged,RUN,PARTITION_POWER_FOLDER,TOP_POWER_FOLDER)
define ir_merged
python3 scripts/ir_merged.py --top-def $(TOP_DIR)/$(IR_STAGE).def --partition-def $(PARTITION_DIR)/$(IR_STAGE).def \
  --top-power $(3)/power/instances.tsv --partition-power $(2)/power/instances.tsv \
  $(foreach lef,$(IR_LEFS),--lef $(lef)) --limit $(IR_LIMIT_PCT) --out $(IR_MERGED_DIR)/$(1) --pnr "$(PNR_RUN)"
endef

ir-merged:
	$(call ir_merged,func,$(POWER_DIR)/ldc_partition-power,$(POWER_DIR)/mudstone_ldc-power)

ir-merged-shift:
	$(call ir_merged,shift,$(POWER_DIR)/ldc_partition-shift,$(POWER_DIR)/mudstone_ldc-shift)

check-tm2-spacing:
	$(PYTHON_KLAYOUT) scripts/check_tm2_spacing.py $(TOP_DIR)/final.gds
