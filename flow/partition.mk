BUILD ?= build
OPENROAD ?= openroad

PARTITION_OUT = $(BUILD)/swizzler_partition
PARTITION_FLOW = flow/swizzler_partition
PARTITION_RTL ?= $(sort $(wildcard rtl/partition/*.v)) rtl/common/clock_gate.v
PARTITION_SDC = constraints/swizzler_partition_func.sdc
# Thread counts are pinned: the placer, the tree builder, the repairs and the router give
# results that can depend on them. They can't be set on make's command line, and every
# stage's stamp holds them, so that a change to them runs the stages again and shows in
# the stamps.
override PARTITION_THREADS := 4
override PARTITION_ROUTE_THREADS := 8

# DFFHQx4 has no scan twin, and SLVT is left to timing repair.
PARTITION_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

PARTITION_SCRIPTS = flow/common/setup.tcl $(PARTITION_FLOW)/settings.tcl
PARTITION_ROUTE_SCRIPTS = $(PARTITION_SCRIPTS) $(PARTITION_FLOW)/route_settings.tcl
PARTITION_CONSTRAINTS = $(wildcard constraints/swizzler_partition_*.sdc)

PARTITION_PLATFORM = $(FLOW_HOME)/platforms/asap7
PARTITION_LEFS = $(PARTITION_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PARTITION_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PARTITION_PLATFORM)/lef/fakeram7_64x256.lef
# the slot SRAMs have no layout, so their cells stay empty in the GDS
PARTITION_GDS = $(foreach vt,L R SL,$(PARTITION_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: partition-synth partition-floorplan partition-pdn partition-scan partition-place \
	partition-detail partition-report partition-ci partition-check partition-check-bad \
	partition-early partition-force partition-cts partition-groute partition-droute partition-eco \
	partition-final partition-handoff partition-picture

# A stage runs again when the checksums of its inputs change, not their dates.
# Each stamp is rewritten only when its content differs.
define partition_stamp
@mkdir -p $(@D)/logs
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@echo 'threads $(PARTITION_THREADS), routes $(PARTITION_ROUTE_THREADS)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define partition_stage
@cd $(CURDIR) && start=$$(date +%s) && NUM_CORES=$(or $(4),$(PARTITION_THREADS)) ROUTE_CORES=$(PARTITION_ROUTE_THREADS) SDC=$(PARTITION_SDC) \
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

$(PARTITION_OUT)/cts.sum: $(PARTITION_OUT)/layout/detail_place.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/cts.tcl $(PARTITION_ROUTE_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_OUT)/layout/cts.odb: $(PARTITION_OUT)/cts.sum
	$(call partition_stage,cts,$(PARTITION_OUT)/layout/detail_place.odb,$@)

$(PARTITION_OUT)/global_route.sum: $(PARTITION_OUT)/layout/cts.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/global_route.tcl $(PARTITION_ROUTE_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_OUT)/layout/global_route.odb: $(PARTITION_OUT)/global_route.sum
	$(call partition_stage,global_route,$(PARTITION_OUT)/layout/cts.odb,$@)

$(PARTITION_OUT)/detail_route.sum: $(PARTITION_OUT)/layout/global_route.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/detail_route.tcl $(PARTITION_ROUTE_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_OUT)/layout/detail_route.odb: $(PARTITION_OUT)/detail_route.sum
	$(call partition_stage,detail_route,$(PARTITION_OUT)/layout/global_route.odb,$@,$(PARTITION_ROUTE_THREADS))

$(PARTITION_OUT)/eco.sum: $(PARTITION_OUT)/layout/detail_route.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/eco.tcl flow/common/extraction.tcl flow/common/eco_route.tcl $(PARTITION_ROUTE_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_OUT)/layout/eco.odb: $(PARTITION_OUT)/eco.sum
	$(call partition_stage,eco,$(PARTITION_OUT)/layout/detail_route.odb,$@)

# The ECO's database goes to the final stage; PARTITION_ECO=0 takes the detailed route as it is.
PARTITION_ECO ?= 1
PARTITION_ROUTED = $(PARTITION_OUT)/layout/$(if $(filter 1,$(PARTITION_ECO)),eco,detail_route).odb

$(PARTITION_OUT)/final.sum: $(PARTITION_ROUTED) partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/final.tcl $(PARTITION_ROUTE_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_OUT)/final/final.odb: $(PARTITION_OUT)/final.sum
	$(call partition_stage,final,$(PARTITION_ROUTED),$@)

# The layer map's LEF paths count from the DEF's folder, so the map is written beside it.
$(PARTITION_OUT)/final/final.gds: $(PARTITION_OUT)/final/final.odb
	@cd $(CURDIR) && start=$$(date +%s) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(PARTITION_LEFS) --reference-dir $(@D) > $(PARTITION_OUT)/logs/gds.log 2>&1 \
	  && GDS_ALLOW_EMPTY='fakeram7_64x256' klayout -zz -rd design_name=swizzler_partition \
	  -rd in_def=$(@D)/final.def -rd in_files="$(PARTITION_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(PARTITION_OUT)/logs/gds.log 2>&1 \
	  || { tail -40 $(PARTITION_OUT)/logs/gds.log; exit 1; }; \
	  echo "klayout gds: $$(( $$(date +%s) - start )) s"

# Hand-off views: one corner a session, each from the routed layout's own
# extraction, and the constraints by mode.
PARTITION_VIEWS = $(PARTITION_OUT)/views
$(PARTITION_VIEWS)/handoff.sum: $(PARTITION_OUT)/final/final.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/views.tcl flow/common/tied_outputs.tcl flow/common/input_slew_limits.tcl flow/common/extraction.tcl $(PARTITION_ROUTE_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_VIEWS)/final.v: $(PARTITION_VIEWS)/handoff.sum
	@cd $(CURDIR) && mkdir -p $(PARTITION_VIEWS) && for view in ss tt ff func shift; do \
	  NUM_CORES=$(PARTITION_THREADS) VIEW=$$view SDC=$(PARTITION_SDC) IN=$(PARTITION_OUT)/final/final.odb \
	  OUT=$(PARTITION_VIEWS) REPORTS=$(PARTITION_OUT)/reports \
	  $(OPENROAD) -no_init -no_splash -exit $(PARTITION_FLOW)/views.tcl > $(PARTITION_OUT)/logs/views_$$view.log 2>&1 \
	  || { tail -40 $(PARTITION_OUT)/logs/views_$$view.log; exit 1; }; \
	  echo "openroad views: $$view"; \
	done

# layout picture for the documents
PARTITION_PICTURE = doc/images/swizzler_partition.png
$(PARTITION_PICTURE): $(PARTITION_OUT)/final/final.odb
	@mkdir -p $(@D) && cd $(CURDIR) && QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ RESOLUTION=0.3 \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(PARTITION_OUT)/logs/picture.log 2>&1 \
	  || { tail -20 $(PARTITION_OUT)/logs/picture.log; exit 1; }

partition-synth: $(PARTITION_OUT)/synth/netlist.v
partition-floorplan: $(PARTITION_OUT)/layout/floorplan.odb
partition-pdn: $(PARTITION_OUT)/layout/pdn.odb
partition-scan: $(PARTITION_OUT)/layout/scan.odb
partition-place: $(PARTITION_OUT)/layout/global_place.odb
partition-detail: $(PARTITION_OUT)/layout/detail_place.odb
partition-report: $(PARTITION_OUT)/reports/worst_paths.txt
partition-cts: $(PARTITION_OUT)/layout/cts.odb
partition-groute: $(PARTITION_OUT)/layout/global_route.odb
partition-droute: $(PARTITION_OUT)/layout/detail_route.odb
partition-eco: $(PARTITION_OUT)/layout/eco.odb
partition-final: $(PARTITION_OUT)/final/final.odb $(PARTITION_OUT)/final/final.gds
partition-handoff: partition-final $(PARTITION_VIEWS)/final.v
partition-picture: $(PARTITION_PICTURE)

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
