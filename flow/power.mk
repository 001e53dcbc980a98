# Power and IR drop beside sign-off, included by the root Makefile
#
#   make power-func power-shift    each level's power and static drop, workload and shift
#   make ir-merged ir-merged-shift drop on the merged grid of both levels
#   make ir-table ir-map           every drop in one table, and the picture of the worst rail
#   make check-tm2-spacing         TopMetal2 spacing of wide lines on the top's GDS
#   make shift-current             supply current of each shift group in each 10 ns window
#
# Sign-off's power check writes each instance's power, and the merged run
# reads it from there. The top's shift configuration states the partition's
# shift power itself, so power-shift runs the partition first.

POWER_DIR ?= build/signoff
IR_MERGED_DIR ?= build/ir_merged
IR_STAGE ?= final
IR_LIMIT_PCT ?= 1.6
IR_SCALE ?= 1.0
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
TM2_GDS ?= $(TOP_DIR)/final.gds

IR_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: power-func power-shift ir-merged ir-merged-shift ir-table ir-map check-tm2-spacing shift-activity shift-current \
  shift-current-bad

# Workload power and static drop of each level, in folders of their own so
# that a whole sign-off run keeps its report. A run of the top takes each
# partition's power from the partition's whole run, which a power run
# alone does not leave, so the top runs from a configuration that states
# the power of the partition run just made.
power-func:
	signoff run signoff/ldc_partition.toml --only power,ir -j $(THREADS) --out $(POWER_DIR)/ldc_partition-power
	signoff run signoff/mudstone_ldc.toml --only power,ir -j $(THREADS) --out $(POWER_DIR)/mudstone_ldc-power

power-shift:
	signoff run signoff/ldc_partition.shift.toml --only power,ir -j $(THREADS) --out $(POWER_DIR)/ldc_partition-shift
	signoff run signoff/mudstone_ldc.shift.toml --only power,ir -j $(THREADS) --out $(POWER_DIR)/mudstone_ldc-shift

# $(call ir_merged,RUN,PARTITION_POWER_FOLDER,TOP_POWER_FOLDER)
define ir_merged
python3 scripts/ir_merged.py --top-def $(TOP_DIR)/$(IR_STAGE).def --partition-def $(PARTITION_DIR)/$(IR_STAGE).def \
  --top-power $(3)/power/instances.tsv --partition-power $(2)/power/instances.tsv \
  $(foreach lef,$(IR_LEFS),--lef $(lef)) --limit $(IR_LIMIT_PCT) --scale $(IR_SCALE) --out $(IR_MERGED_DIR)/$(1) --pnr "$(PNR_RUN)"
endef

ir-merged:
	$(call ir_merged,func,$(POWER_DIR)/ldc_partition-power,$(POWER_DIR)/mudstone_ldc-power)

ir-merged-shift:
	$(call ir_merged,shift,$(POWER_DIR)/ldc_partition-shift,$(POWER_DIR)/mudstone_ldc-shift)

# Every drop in one table: each level's sign-off runs and the merged grid, in
# both modes, held at 1.25 times the power to 2% and to the levels' shares.
# It also fails where the top's configured sources or its DEF's supply pins
# stand elsewhere than the taps that its power grid step printed.
IR_TABLE_DIR ?= build/ir_table
IR_MAP ?= doc/images/ir_merged_worst.png

ir-table:
	python3 scripts/ir_table.py --out $(IR_TABLE_DIR) \
	  $(foreach level,ldc_partition mudstone_ldc,--level $(level):func=$(POWER_DIR)/$(level)-power \
	    --level $(level):shift=$(POWER_DIR)/$(level)-shift) \
	  --merged func=$(IR_MERGED_DIR)/func --merged shift=$(IR_MERGED_DIR)/shift \
	  --pdn-log $(TOP_DIR)/pdn.log --top-config signoff/mudstone_ldc.common.toml --top-def $(TOP_DIR)/$(IR_STAGE).def

ir-map:
	python3 scripts/ir_map.py --run $(IR_MERGED_DIR)/func --run $(IR_MERGED_DIR)/shift \
	  --top-def $(TOP_DIR)/$(IR_STAGE).def --out $(IR_MAP)

check-tm2-spacing:
	$(PYTHON_KLAYOUT) scripts/check_tm2_spacing.py $(TM2_GDS)

# Shift currents
# The whole block runs the testbench's shift run on the final netlists, and
# the timer turns each 10 ns window's value changes into power per group,
# at the typical corner with the final extraction of both levels.
SHIFT_DIR ?= build/shift_current
SHIFT_CORNER ?= typ

shift-activity: export SIMULATE = $(call simulate_random,$$1,$$2,$$3,$$4,$$5)
shift-activity: export PARTITION_NETLIST = $(PARTITION_CHECK_NETLIST)
shift-activity: export TOP_NETLIST = $(TOP_CHECK_NETLIST)
shift-activity: export SHIFT_DIR := $(SHIFT_DIR)
shift-activity: $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	bash scripts/shift_activity.sh

# The flat design of the top and its partitions, as the flat timing checks
# read it
FLAT_DESIGN_ENV = FLOW_LEVEL=mudstone_ldc FLOW_RESULTS=$(TOP_DIR) CHECK_PARTITION_VIEWS=$(PARTITION_CHECK_VIEWS) \
  CHECK_TOP_VIEWS=$(TOP_CHECK_VIEWS) CHECK_STAGE=$(TOP_CHECK_STAGE) CHECK_PARTITION_STAGE=$(PARTITION_CHECK_STAGE) \
  CHECK_PARTITION_RESULTS=$(PARTITION_DIR)

shift-current: shift-activity
	$(FLAT_DESIGN_ENV) CHECK_MODE=shift CHECK_CORNER=$(SHIFT_CORNER) \
	  python3 scripts/shift_current.py --vcd $(SHIFT_DIR)/shift.vcd --out $(SHIFT_DIR) --pnr "$(PNR_RUN)" \
	  > $(SHIFT_DIR)/current.txt 2>&1; status=$$?; cat $(SHIFT_DIR)/current.txt; exit $$status

# The window check on a run in which two partitions shift together, which
# must fail
shift-current-bad:
	mkdir -p $(SHIFT_DIR)/bad
	python3 tests/shift_current/shared_window.py > $(SHIFT_DIR)/bad/shift.vcd
	if python3 scripts/shift_current.py --check-only --vcd $(SHIFT_DIR)/bad/shift.vcd --out $(SHIFT_DIR)/bad; then \
	  echo "shift current: two partitions in one window passed"; exit 1; fi
	grep -q '^FAIL window 1 holds the clock edges of u_part1, u_part2$$' $(SHIFT_DIR)/bad/windows.txt
	@echo "shift current: the shared window was refused"
