BUILD ?= build
OPENROAD ?= openroad

# The project's own checks on revision B. The levels are read from their build folders, and
# nothing in them is rebuilt. Both levels keep the floorplans of the base revision, and the
# partition keeps its global route, so those figures come from the base builds.
CHECKS_ECO_OUT = $(BUILD)/checks_eco
CHECKS_ECO_PARTITION ?= $(PARTITION_ECO_OUT)
CHECKS_ECO_TOP ?= $(TOP_ECO_OUT)
CHECKS_ECO_PARTITION_START ?= $(CHECKS_PARTITION)
CHECKS_ECO_TOP_START ?= $(CHECKS_TOP)
override CHECKS_ECO_THREADS := 3

.PHONY: checks-eco xcheck-eco xcheck-eco-bad scan-sim-eco scan-sim-eco-partition scan-sim-eco-top \
	targets-eco targets-eco-bad flat-timing-eco port-stubs-eco frozen-macros-eco frozen-macros-eco-bad

checks-eco: xcheck-eco scan-sim-eco targets-eco flat-timing-eco port-stubs-eco frozen-macros-eco frozen-macros-eco-bad

# four-state reset simulation of the patched RTL
# The late change removes the drain's last-row registers, which the testbench then leaves out.
xcheck_eco_run = XCHECK_RTL=$(ECO_RTL_OUT)/rtl XCHECK_DEFINES=LATE_CHANGE

xcheck-eco: $(ECO_RTL_OUT)/rtl.applied
	@$(xcheck_eco_run) checks/xcheck.sh $(CHECKS_ECO_OUT)/xcheck

# The clock gate without the reset in its enable must fail on the patched RTL too.
xcheck-eco-bad: $(ECO_RTL_OUT)/rtl.applied
	@EXPECT="edges in reset" $(xcheck_eco_run) checks/expect_fail.sh xcheck $(CHECKS_ECO_OUT)/xcheck-bad/clock_gate.log \
	  checks/xcheck.sh $(CHECKS_ECO_OUT)/xcheck-bad/clock_gate $(ECO_RTL_OUT)/rtl/common/clock_gate.v=tests/cases/clock_gate_no_reset.sed

# scan shift through every chain, the new partition's chains inside the top's
# make partition-eco-scan-sim shifts the partition alone, but rebuilds its database first if
# its stamps have changed, so these targets read the databases as they stand.
scan-sim-eco: scan-sim-eco-partition scan-sim-eco-top

scan-sim-eco-partition:
	@SCAN_DB=$(CHECKS_ECO_PARTITION)/final/final.odb SCAN_TOP=swizzler_partition SCAN_LEFS="$(SCAN_PARTITION_LEFS)" \
	  checks/scan_sim.sh scan-sim $(CHECKS_ECO_OUT)/scan-sim/swizzler_partition

scan-sim-eco-top: scan-sim-eco-partition
	@SCAN_DB=$(CHECKS_ECO_TOP)/final/final.odb SCAN_TOP=swizzler \
	  SCAN_LEFS="$(SCAN_PARTITION_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(CHECKS_ECO_PARTITION)/views/swizzler_partition.lef" \
	  SCAN_BLOCK_CHAINS="swizzler_partition $(CHECKS_ECO_OUT)/scan-sim/swizzler_partition/chains.txt" \
	  SCAN_BLOCK_NETLISTS=$(CHECKS_ECO_OUT)/scan-sim/swizzler_partition/netlist.v \
	  checks/scan_sim.sh scan-sim $(CHECKS_ECO_OUT)/scan-sim/swizzler

# specification targets that sign-off does not measure
targets_eco_run = TARGETS_PARTITION=$(CHECKS_ECO_PARTITION) TARGETS_TOP=$(CHECKS_ECO_TOP) \
  TARGETS_PARTITION_START=$(CHECKS_ECO_PARTITION_START) TARGETS_TOP_START=$(CHECKS_ECO_TOP_START) \
  TARGETS_ROUTE_LOG=$(CHECKS_ECO_PARTITION_START)/logs/global_route.log \
  TARGETS_CONGESTION=$(CHECKS_ECO_PARTITION_START)/reports/congestion_repair_timing.rpt

targets-eco:
	@$(targets_eco_run) checks/targets.sh $(CHECKS_ECO_OUT)/targets

# The narrow channel case must fail with the start folders given apart from the levels.
targets-eco-bad:
	@EXPECT=top_partition_channel_um $(targets_eco_run) TARGETS_OVERRIDE=tests/cases/targets_narrow_channel.tcl \
	  checks/expect_fail.sh targets $(CHECKS_ECO_OUT)/targets-bad.log checks/targets.sh $(CHECKS_ECO_OUT)/targets-bad

# flat timing across both levels, with the new partition's netlist and parasitics
flat_eco_run = FLAT_TOP_NETLIST=$(CHECKS_ECO_TOP)/final/final.v \
  FLAT_TOP_SPEF_SS=$(CHECKS_ECO_TOP)/final/swizzler_ss.spef FLAT_TOP_SPEF_FF=$(CHECKS_ECO_TOP)/final/swizzler_ff.spef \
  FLAT_PARTITION_NETLIST=$(CHECKS_ECO_PARTITION)/views/final.v \
  FLAT_PARTITION_SPEF_SS=$(CHECKS_ECO_PARTITION)/views/swizzler_partition_ss.spef \
  FLAT_PARTITION_SPEF_FF=$(CHECKS_ECO_PARTITION)/views/swizzler_partition_ff.spef \
  FLAT_THREADS=$(CHECKS_ECO_THREADS)

flat-timing-eco:
	@$(flat_eco_run) checks/flat_timing.sh $(CHECKS_ECO_OUT)/flat-timing

# the top's write-port and grant stubs against the new partition's port buffers
port-stubs-eco:
	@mkdir -p $(CHECKS_ECO_OUT)/port-stubs
	@checks/port_stubs.py $(CHECKS_ECO_TOP)/final/final.v $(CHECKS_ECO_PARTITION)/views/final.v \
	  $(CHECKS_ECO_OUT)/port-stubs/report.txt

# The late change's macros stay where the base partition's final layout has them, which
# sign-off's frozen check of the partition does not hold.
FROZEN_MACROS_START ?= $(CHECKS_ECO_PARTITION_START)/final/final.odb
FROZEN_MACROS_DB ?= $(CHECKS_ECO_PARTITION)/final/final.odb
frozen_macros_check = $(OPENROAD) -no_init -no_splash -exit -threads 1 checks/frozen_macros.tcl

frozen-macros-eco:
	@mkdir -p $(CHECKS_ECO_OUT)
	@FROZEN_START=$(FROZEN_MACROS_START) FROZEN_DB=$(FROZEN_MACROS_DB) $(frozen_macros_check) \
	  > $(CHECKS_ECO_OUT)/frozen-macros.log 2>&1 || { cat $(CHECKS_ECO_OUT)/frozen-macros.log; exit 1; }
	@grep -E '^(PASS|FAIL|INFO) ' $(CHECKS_ECO_OUT)/frozen-macros.log

# The case is a copy of the checked database with the slot SRAM of texel 1 moved one row up.
frozen-macros-eco-bad:
	@mkdir -p $(CHECKS_ECO_OUT)/frozen-macros-bad
	@CASE_IN=$(FROZEN_MACROS_DB) CASE_OUT=$(CHECKS_ECO_OUT)/frozen-macros-bad/moved.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 tests/cases/slot_ram_moved.tcl \
	  > $(CHECKS_ECO_OUT)/frozen-macros-bad/case.log 2>&1 || { cat $(CHECKS_ECO_OUT)/frozen-macros-bad/case.log; exit 1; }
	@EXPECT="1 macro faults: u_slot_ram_1.u_macro at" FROZEN_START=$(FROZEN_MACROS_START) \
	  FROZEN_DB=$(CHECKS_ECO_OUT)/frozen-macros-bad/moved.odb \
	  checks/expect_fail.sh frozen-macros $(CHECKS_ECO_OUT)/frozen-macros-bad/check.log $(frozen_macros_check)
