BUILD ?= build
OPENROAD ?= openroad

PARTITION_OUT = $(BUILD)/swizzler_partition
PARTITION_FLOW = flow/swizzler_partition
PARTITION_RTL ?= $(sort $(wildcard rtl/partition/*.v)) rtl/common/clock_gate.v
PARTITION_SDC = constraints/swizzler_partition_func.sdc
PARTITION_THREADS ?= 4

# DFFHQx4 has no scan twin, and SLVT is left to timing repair.
PARTITION_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

PARTITION_SCRIPTS = flow/common/setup.tcl $(PARTITION_FLOW)/settings.tcl
PARTITION_CONSTRAINTS = $(wildcard constraints/swizzler_partition_*.sdc)

.PHONY: partition-synth partition-floorplan partition-pdn partition-scan partition-place \
	partition-detail partition-report partition-ci partition-check partition-check-bad \
	partition-early partition-force

# A stage runs again when the checksums of its inputs change, not their dates.
# Each stamp is rewritten only when its content differs.
define partition_stamp
@mkdir -p $(@D)/logs
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define partition_stage
@cd $(CURDIR) && start=$$(date +%s) && NUM_CORES=$(PARTITION_THREADS) SDC=$(PARTITION_SDC) \
  REPORTS=$(PARTITION_OUT)/reports IN=$(2) OUT=$(3) NETLIST=$(PARTITION_OUT)/synth/netlist.v \
  $(OPENROAD) -no_init -no_splash -exit $(PARTITION_FLOW)/$(1).tcl > $(PARTITION_OUT)/logs/$(1).log 2>&1 \
  || { tail -40 $(PARTITION_OUT)/logs/$(1).log; exit 1; }; \
  echo "openroad $(1): $$(( $$(date +%s) - start )) s"
endef

partition-force:

$(PARTITION_OUT)/synth.sum: $(PARTITION_RTL) partition-force
	$(call partition_stamp,$(PARTITION_RTL) $(PARTITION_FLOW)/config.mk $(PARTITION_SDC),$(PARTITION_SYNTH_DONT_USE))

$(PARTITION_OUT)/synth/netlist.v: $(PARTITION_OUT)/synth.sum
	@start=$$(date +%s) && $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/$(PARTITION_FLOW)/config.mk REPO_ROOT=$(CURDIR) \
	  WORK_HOME=$(abspath $(PARTITION_OUT))/orfs VERILOG_FILES="$(abspath $(PARTITION_RTL))" \
	  DONT_USE_CELLS="$(PARTITION_SYNTH_DONT_USE)" NUM_CORES=$(PARTITION_THREADS) \
	  do-yosys-canonicalize do-yosys > $(PARTITION_OUT)/logs/synth.log 2>&1 \
	  || { tail -40 $(PARTITION_OUT)/logs/synth.log; exit 1; }; \
	  echo "yosys synthesis: $$(( $$(date +%s) - start )) s"
	@mkdir -p $(@D)
	@cp $(PARTITION_OUT)/orfs/results/asap7/swizzler_partition/base/1_2_yosys.v $@

$(PARTITION_OUT)/floorplan.sum: $(PARTITION_OUT)/synth/netlist.v partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/floorplan.tcl flow/common/pins.tcl $(PARTITION_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_OUT)/layout/floorplan.odb: $(PARTITION_OUT)/floorplan.sum
	$(call partition_stage,floorplan,,$@)

$(PARTITION_OUT)/pdn.sum: $(PARTITION_OUT)/layout/floorplan.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/pdn.tcl $(PARTITION_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_OUT)/layout/pdn.odb: $(PARTITION_OUT)/pdn.sum
	$(call partition_stage,pdn,$(PARTITION_OUT)/layout/floorplan.odb,$@)

$(PARTITION_OUT)/scan.sum: $(PARTITION_OUT)/layout/pdn.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/scan.tcl flow/common/scan.tcl $(PARTITION_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_OUT)/layout/scan.odb: $(PARTITION_OUT)/scan.sum
	$(call partition_stage,scan,$(PARTITION_OUT)/layout/pdn.odb,$@)

$(PARTITION_OUT)/global_place.sum: $(PARTITION_OUT)/layout/scan.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/global_place.tcl flow/common/checks.tcl $(PARTITION_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_OUT)/layout/global_place.odb: $(PARTITION_OUT)/global_place.sum
	$(call partition_stage,global_place,$(PARTITION_OUT)/layout/scan.odb,$@)

$(PARTITION_OUT)/detail_place.sum: $(PARTITION_OUT)/layout/global_place.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/detail_place.tcl $(PARTITION_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_OUT)/layout/detail_place.odb: $(PARTITION_OUT)/detail_place.sum
	$(call partition_stage,detail_place,$(PARTITION_OUT)/layout/global_place.odb,$@)

$(PARTITION_OUT)/report.sum: $(PARTITION_OUT)/layout/detail_place.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/report.tcl flow/common/report.tcl $(PARTITION_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_OUT)/reports/worst_paths.txt: $(PARTITION_OUT)/report.sum
	$(call partition_stage,report,$(PARTITION_OUT)/layout/detail_place.odb,)

partition-synth: $(PARTITION_OUT)/synth/netlist.v
partition-floorplan: $(PARTITION_OUT)/layout/floorplan.odb
partition-pdn: $(PARTITION_OUT)/layout/pdn.odb
partition-scan: $(PARTITION_OUT)/layout/scan.odb
partition-place: $(PARTITION_OUT)/layout/global_place.odb
partition-detail: $(PARTITION_OUT)/layout/detail_place.odb
partition-report: $(PARTITION_OUT)/reports/worst_paths.txt

# floorplan and scan targets
partition_check = cd $(CURDIR) && CHECK_DB=$(PARTITION_OUT)/layout/detail_place.odb \
  CHECK_FLOORPLAN=$(PARTITION_OUT)/layout/floorplan.odb CHECK_SETTINGS=$(PARTITION_FLOW)/settings.tcl \
  CHECK_LEVEL=partition $(1) $(OPENROAD) -no_init -no_splash -exit checks/floorplan_targets.tcl

partition-check: $(PARTITION_OUT)/layout/detail_place.odb
	@$(call partition_check,) > $(PARTITION_OUT)/logs/check.log 2>&1 || { cat $(PARTITION_OUT)/logs/check.log; exit 1; }
	@grep -E '^(PASS|FAIL|INFO) ' $(PARTITION_OUT)/logs/check.log

# The check must fail when the settings ask for the macros on the wrong edges.
partition-check-bad: $(PARTITION_OUT)/layout/detail_place.odb
	@if $(call partition_check,CHECK_OVERRIDE=tests/cases/floorplan_macros_swapped.tcl) \
	  > $(PARTITION_OUT)/logs/check_bad.log 2>&1; then \
	  echo "floorplan check passed with the macros asked for on the wrong edges"; exit 1; fi
	@grep -E '^FAIL' $(PARTITION_OUT)/logs/check_bad.log

# CI goes on to detailed placement, so that the check sees legal cells.
partition-ci: partition-check partition-check-bad

partition-early: $(PARTITION_OUT)/layout/detail_place.odb
	signoff run signoff/swizzler_partition.toml --early $<
