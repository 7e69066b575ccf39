BUILD ?= build
OPENROAD ?= openroad

CHECKS_OUT = $(BUILD)/checks
# the levels' layouts are read from here, and nothing in it is rebuilt
CHECKS_LAYOUT ?= $(BUILD)
CHECKS_PARTITION = $(CHECKS_LAYOUT)/swizzler_partition
CHECKS_TOP = $(CHECKS_LAYOUT)/swizzler

.PHONY: checks xcheck xcheck-bad scan-sim scan-sim-partition scan-sim-top scan-sim-bad \
	targets targets-bad flat-timing flat-timing-bad flat-timing-unannotated-bad flat-timing-electrical-bad floorplan-top floorplan-top-bad port-stubs port-stubs-bad

checks: xcheck scan-sim targets flat-timing floorplan-top port-stubs

# four-state reset simulation
xcheck:
	@checks/xcheck.sh $(CHECKS_OUT)/xcheck

# The clock gate without the reset in its enable must fail the gate watch, and a
# completion state without its reset must fail the X watch.
xcheck-bad:
	@EXPECT="edges in reset" checks/expect_fail.sh xcheck $(CHECKS_OUT)/xcheck-bad/clock_gate.log \
	  checks/xcheck.sh $(CHECKS_OUT)/xcheck-bad/clock_gate rtl/common/clock_gate.v=tests/cases/clock_gate_no_reset.sed
	@EXPECT=unknown checks/expect_fail.sh xcheck $(CHECKS_OUT)/xcheck-bad/completion.log \
	  checks/xcheck.sh $(CHECKS_OUT)/xcheck-bad/completion rtl/partition/slot_merge.v=tests/cases/slot_merge_no_completion_reset.sed

# scan shift through every chain
SCAN_PARTITION_DB ?= $(CHECKS_PARTITION)/final/final.odb
SCAN_TOP_DB ?= $(CHECKS_TOP)/final/final.odb
# a netlist given here is simulated in place of the database
SCAN_PARTITION_NETLIST ?=
SCAN_TOP_NETLIST ?=
SCAN_PARTITION_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
SCAN_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	$(CHECKS_PARTITION)/views/swizzler_partition.lef

scan-sim: scan-sim-partition scan-sim-top

scan-sim-partition:
	@SCAN_DB=$(SCAN_PARTITION_DB) SCAN_NETLIST=$(SCAN_PARTITION_NETLIST) SCAN_TOP=swizzler_partition \
	  SCAN_LEFS="$(SCAN_PARTITION_LEFS)" checks/scan_sim.sh scan-sim $(CHECKS_OUT)/scan-sim/swizzler_partition

# The partitions' chains are traced and simulated through the partition's own netlist.
scan-sim-top: scan-sim-partition
	@SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$(SCAN_TOP_NETLIST) SCAN_TOP=swizzler \
	  SCAN_LEFS="$(SCAN_PARTITION_LEFS) $(SCAN_TOP_LEFS)" \
	  SCAN_BLOCK_CHAINS="swizzler_partition $(CHECKS_OUT)/scan-sim/swizzler_partition/chains.txt" \
	  SCAN_BLOCK_NETLISTS=$(CHECKS_OUT)/scan-sim/swizzler_partition/netlist.v \
	  checks/scan_sim.sh scan-sim $(CHECKS_OUT)/scan-sim/swizzler

# the partition's netlist with two chains crossed
scan-sim-bad:
	@mkdir -p $(CHECKS_OUT)/scan-sim-bad
	@SCAN_DB=$(SCAN_PARTITION_DB) SCAN_CASE=tests/cases/scan_chain_crossed.txt \
	  SCAN_NETLIST=$(CHECKS_OUT)/scan-sim-bad/netlist.v \
	  $(OPENROAD) -no_init -no_splash -exit -threads 2 checks/scan_case.tcl > $(CHECKS_OUT)/scan-sim-bad/case.log 2>&1 \
	  || { tail -5 $(CHECKS_OUT)/scan-sim-bad/case.log; exit 1; }
	@EXPECT="chain 2" SCAN_NETLIST=$(CHECKS_OUT)/scan-sim-bad/netlist.v SCAN_TOP=swizzler_partition \
	  SCAN_LEFS="$(SCAN_PARTITION_LEFS)" checks/expect_fail.sh scan-sim $(CHECKS_OUT)/scan-sim-bad/check.log \
	  checks/scan_sim.sh scan-sim $(CHECKS_OUT)/scan-sim-bad/swizzler_partition

# specification targets that sign-off does not measure
# The overflow comes from the partition's global route stage and the report of its last route.
TARGETS_ROUTE_LOG ?= $(CHECKS_PARTITION)/logs/global_route.log
TARGETS_CONGESTION ?= $(CHECKS_PARTITION)/reports/congestion_repair_timing.rpt
targets_run = TARGETS_PARTITION=$(CHECKS_PARTITION) TARGETS_TOP=$(CHECKS_TOP) \
  TARGETS_ROUTE_LOG=$(TARGETS_ROUTE_LOG) TARGETS_CONGESTION=$(TARGETS_CONGESTION)

targets:
	@$(targets_run) checks/targets.sh $(CHECKS_OUT)/targets

# The case asks for narrower channels between the partitions than the top has.
targets-bad:
	@EXPECT=top_partition_channel_um $(targets_run) TARGETS_OVERRIDE=tests/cases/targets_narrow_channel.tcl \
	  checks/expect_fail.sh targets $(CHECKS_OUT)/targets-bad.log checks/targets.sh $(CHECKS_OUT)/targets-bad

# flat timing across both levels, one sta session for each corner and mode
# The partition's netlist and parasitics come from its hand-off views. The top's parasitics
# are expected beside its final netlist, one file for each corner.
FLAT_TOP_NETLIST ?= $(CHECKS_TOP)/final/final.v
FLAT_TOP_SPEF_SS ?= $(CHECKS_TOP)/final/swizzler_ss.spef
FLAT_TOP_SPEF_FF ?= $(CHECKS_TOP)/final/swizzler_ff.spef
FLAT_PARTITION_NETLIST ?= $(CHECKS_PARTITION)/views/final.v
FLAT_PARTITION_SPEF_SS ?= $(CHECKS_PARTITION)/views/swizzler_partition_ss.spef
FLAT_PARTITION_SPEF_FF ?= $(CHECKS_PARTITION)/views/swizzler_partition_ff.spef
flat_run = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
  FLAT_PARTITION_SPEF_SS=$(FLAT_PARTITION_SPEF_SS) FLAT_PARTITION_SPEF_FF=$(FLAT_PARTITION_SPEF_FF)

flat-timing:
	@$(flat_run) checks/flat_timing.sh $(CHECKS_OUT)/flat-timing

# The case adds a hold uncertainty that no path can meet. Its failure must name a hold miss,
# since a setup miss of the design itself would fail the check as well.
flat-timing-bad:
	@EXPECT="hold -" $(flat_run) FLAT_OVERRIDE=tests/cases/flat_timing_hold_uncertainty.sdc \
	  checks/expect_fail.sh flat-timing $(CHECKS_OUT)/flat-timing-bad.log checks/flat_timing.sh $(CHECKS_OUT)/flat-timing-bad

# A slew limit of 100 ps on the whole design must fail the electrical count, whatever the slack.
flat-timing-electrical-bad:
	@EXPECT="electrical:" $(flat_run) FLAT_OVERRIDE=tests/cases/flat_timing_slew_limit.sdc \
	  checks/expect_fail.sh flat-timing $(CHECKS_OUT)/flat-timing-electrical-bad.log checks/flat_timing.sh \
	  $(CHECKS_OUT)/flat-timing-electrical-bad

# Without the parasitics of the return intake's nets, the check must fail on the loaded nets
# that carry none, whatever the slack.
flat-timing-unannotated-bad:
	@mkdir -p $(CHECKS_OUT)/flat-timing-unannotated-bad
	@awk -f tests/cases/spef_without_return_intake.awk $(FLAT_TOP_SPEF_SS) > $(CHECKS_OUT)/flat-timing-unannotated-bad/top_ss.spef
	@awk -f tests/cases/spef_without_return_intake.awk $(FLAT_TOP_SPEF_FF) > $(CHECKS_OUT)/flat-timing-unannotated-bad/top_ff.spef
	@EXPECT="parasitics missing" $(flat_run) FLAT_TOP_SPEF_SS=$(CHECKS_OUT)/flat-timing-unannotated-bad/top_ss.spef \
	  FLAT_TOP_SPEF_FF=$(CHECKS_OUT)/flat-timing-unannotated-bad/top_ff.spef \
	  checks/expect_fail.sh flat-timing $(CHECKS_OUT)/flat-timing-unannotated-bad.log checks/flat_timing.sh \
	  $(CHECKS_OUT)/flat-timing-unannotated-bad/run

# floorplan and scan targets of the top
CHECK_TOP_DB ?= $(CHECKS_TOP)/layout/detail_place.odb
CHECK_TOP_FLOORPLAN ?= $(CHECKS_TOP)/layout/floorplan.odb
floorplan_top_run = CHECK_DB=$(CHECK_TOP_DB) CHECK_FLOORPLAN=$(CHECK_TOP_FLOORPLAN) \
  CHECK_SETTINGS=flow/swizzler/settings.tcl CHECK_LEVEL=top
floorplan_top_check = $(OPENROAD) -no_init -no_splash -exit -threads 2 checks/floorplan_targets.tcl

floorplan-top:
	@mkdir -p $(CHECKS_OUT)
	@$(floorplan_top_run) $(floorplan_top_check) > $(CHECKS_OUT)/floorplan-top.log 2>&1 \
	  || { cat $(CHECKS_OUT)/floorplan-top.log; exit 1; }
	@grep -E '^(PASS|FAIL|INFO) ' $(CHECKS_OUT)/floorplan-top.log

# The case asks for the outline and partition row that the estimate's partition gave.
floorplan-top-bad:
	@EXPECT="outline, partition_place, partition_lift" $(floorplan_top_run) \
	  CHECK_OVERRIDE=tests/cases/floorplan_top_estimate_outline.tcl \
	  checks/expect_fail.sh floorplan-top $(CHECKS_OUT)/floorplan-top-bad.log $(floorplan_top_check)

# The write-port and grant stubs of the top meet the partition's own port buffers, which
# sign-off does not see inside the hardened partition.
STUB_TOP_NETLIST ?= $(CHECKS_TOP)/final/final.v
STUB_PARTITION_NETLIST ?= $(CHECKS_PARTITION)/views/final.v

port-stubs:
	@mkdir -p $(CHECKS_OUT)/port-stubs
	@checks/port_stubs.py $(STUB_TOP_NETLIST) $(STUB_PARTITION_NETLIST) $(CHECKS_OUT)/port-stubs/report.txt

# The case puts logic cells in place of two of the partition's port buffers.
port-stubs-bad:
	@mkdir -p $(CHECKS_OUT)/port-stubs-bad
	@EXPECT="8 of 4416 stubs" checks/expect_fail.sh port-stubs $(CHECKS_OUT)/port-stubs-bad/check.log \
	  checks/port_stubs.py $(STUB_TOP_NETLIST) $(STUB_PARTITION_NETLIST) $(CHECKS_OUT)/port-stubs-bad/report.txt \
	  --case tests/cases/port_stub_unbuffered.txt
