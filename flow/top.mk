BUILD ?= build
OPENROAD ?= openroad

TOP_OUT = $(BUILD)/swizzler
TOP_FLOW = flow/swizzler
TOP_RTL ?= $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/partition/*.v))
TOP_SDC = constraints/swizzler_func.sdc
# Thread counts are pinned, as for the partition: they can't be set on make's command
# line, and every stage's stamp holds them. The detailed route takes ten.
override TOP_THREADS := 8
override TOP_ROUTE_THREADS := 10

# as for the partition: DFFHQx4 has no scan twin, and SLVT is left to timing repair
TOP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

TOP_SCRIPTS = $(wildcard flow/common/*.tcl) $(TOP_FLOW)/settings.tcl
TOP_CONSTRAINTS = $(wildcard constraints/swizzler_*.sdc)

# The partition's hand-off views, which its own flow writes from its routed database (make
# partition-handoff). The top is placed, clocked and timed against these only.
VIEWS_OUT = $(BUILD)/swizzler_partition/views
VIEWS = $(VIEWS_OUT)/swizzler_partition.lef $(VIEWS_OUT)/swizzler_partition_ss.lib \
	$(VIEWS_OUT)/swizzler_partition_tt.lib $(VIEWS_OUT)/swizzler_partition_ff.lib $(VIEWS_OUT)/swizzler_partition_clock.txt

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-detail top-report top-sources top-sources-bad \
	top-cts top-global-route top-detail-route top-eco top-final top-gds top-picture top-early top-force

# A stage runs again when the checksums of its inputs change, not their dates.
# Each stamp is rewritten only when its content differs.
define top_stamp
@mkdir -p $(@D)/logs
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@echo 'threads $(TOP_THREADS), routes $(TOP_ROUTE_THREADS)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define top_stage
@cd $(CURDIR) && start=$$(date +%s) && NUM_CORES=$(or $(4),$(TOP_THREADS)) ROUTE_CORES=$(TOP_ROUTE_THREADS) SDC=$(TOP_SDC) \
  REPORTS=$(TOP_OUT)/reports IN=$(2) OUT=$(3) NETLIST=$(TOP_OUT)/synth/netlist.v \
  PARTITION_LEF=$(VIEWS_OUT)/swizzler_partition.lef PARTITION_LIB=$(VIEWS_OUT)/swizzler_partition_ss.lib PARTITION_CLOCK=$(VIEWS_OUT)/swizzler_partition_clock.txt \
  $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW)/$(1).tcl > $(TOP_OUT)/logs/$(1).log 2>&1 \
  || { tail -40 $(TOP_OUT)/logs/$(1).log; exit 1; }; \
  echo "openroad $(1): $$(( $$(date +%s) - start )) s"
endef

top-force:

$(VIEWS): $(PARTITION_VIEWS)/final.v
	@test -f $@ || { echo "$@ is missing from the partition's hand-off"; exit 1; }

$(TOP_OUT)/synth.sum: $(TOP_RTL) top-force
	$(call top_stamp,$(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_SDC),$(TOP_SYNTH_DONT_USE))

$(TOP_OUT)/synth/netlist.v: $(TOP_OUT)/synth.sum
	@start=$$(date +%s) && $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk REPO_ROOT=$(CURDIR) \
	  WORK_HOME=$(abspath $(TOP_OUT))/orfs VERILOG_FILES="$(abspath $(TOP_RTL))" \
	  DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" NUM_CORES=$(TOP_THREADS) \
	  do-yosys-canonicalize do-yosys > $(TOP_OUT)/logs/synth.log 2>&1 \
	  || { tail -40 $(TOP_OUT)/logs/synth.log; exit 1; }; \
	  echo "yosys synthesis: $$(( $$(date +%s) - start )) s"
	@mkdir -p $(@D)
	@cp $(TOP_OUT)/orfs/results/asap7/swizzler/base/1_2_yosys.v $@

$(TOP_OUT)/floorplan.sum: $(TOP_OUT)/synth/netlist.v $(VIEWS) top-force
	$(call top_stamp,$< $(VIEWS) $(TOP_FLOW)/floorplan.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS))

$(TOP_OUT)/layout/floorplan.odb: $(TOP_OUT)/floorplan.sum
	$(call top_stage,floorplan,,$@)

$(TOP_OUT)/pdn.sum: $(TOP_OUT)/layout/floorplan.odb top-force
	$(call top_stamp,$< $(VIEWS) $(TOP_FLOW)/pdn.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS))

$(TOP_OUT)/layout/pdn.odb: $(TOP_OUT)/pdn.sum
	$(call top_stage,pdn,$(TOP_OUT)/layout/floorplan.odb,$@)

$(TOP_OUT)/scan.sum: $(TOP_OUT)/layout/pdn.odb top-force
	$(call top_stamp,$< $(VIEWS) $(TOP_FLOW)/scan.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS))

$(TOP_OUT)/layout/scan.odb: $(TOP_OUT)/scan.sum
	$(call top_stage,scan,$(TOP_OUT)/layout/pdn.odb,$@)

$(TOP_OUT)/global_place.sum: $(TOP_OUT)/layout/scan.odb top-force
	$(call top_stamp,$< $(VIEWS) $(TOP_FLOW)/global_place.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS))

$(TOP_OUT)/layout/global_place.odb: $(TOP_OUT)/global_place.sum
	$(call top_stage,global_place,$(TOP_OUT)/layout/scan.odb,$@)

$(TOP_OUT)/detail_place.sum: $(TOP_OUT)/layout/global_place.odb top-force
	$(call top_stamp,$< $(VIEWS) $(TOP_FLOW)/detail_place.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS))

$(TOP_OUT)/layout/detail_place.odb: $(TOP_OUT)/detail_place.sum
	$(call top_stage,detail_place,$(TOP_OUT)/layout/global_place.odb,$@)

$(TOP_OUT)/report.sum: $(TOP_OUT)/layout/detail_place.odb top-force
	$(call top_stamp,$< $(VIEWS) $(TOP_FLOW)/report.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS))

$(TOP_OUT)/reports/worst_paths.txt: $(TOP_OUT)/report.sum
	$(call top_stage,report,$(TOP_OUT)/layout/detail_place.odb,)

$(TOP_OUT)/cts.sum: $(TOP_OUT)/layout/detail_place.odb top-force
	$(call top_stamp,$< $(VIEWS) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clocks.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS))

$(TOP_OUT)/layout/cts.odb: $(TOP_OUT)/cts.sum
	$(call top_stage,cts,$(TOP_OUT)/layout/detail_place.odb,$@)

$(TOP_OUT)/global_route.sum: $(TOP_OUT)/layout/cts.odb top-force
	$(call top_stamp,$< $(VIEWS) $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/clocks.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS))

$(TOP_OUT)/layout/global_route.odb: $(TOP_OUT)/global_route.sum
	$(call top_stage,global_route,$(TOP_OUT)/layout/cts.odb,$@)

$(TOP_OUT)/detail_route.sum: $(TOP_OUT)/layout/global_route.odb top-force
	$(call top_stamp,$< $(TOP_FLOW)/detail_route.tcl $(TOP_SCRIPTS))

$(TOP_OUT)/layout/detail_route.odb: $(TOP_OUT)/detail_route.sum
	$(call top_stage,detail_route,$(TOP_OUT)/layout/global_route.odb,$@,$(TOP_ROUTE_THREADS))

$(TOP_OUT)/eco.sum: $(TOP_OUT)/layout/detail_route.odb top-force
	$(call top_stamp,$< $(VIEWS) $(TOP_FLOW)/eco.tcl flow/eco/route_repair.tcl $(TOP_FLOW)/clocks.tcl $(TOP_SCRIPTS) $(TOP_CONSTRAINTS))

$(TOP_OUT)/layout/eco.odb: $(TOP_OUT)/eco.sum
	$(call top_stage,eco,$(TOP_OUT)/layout/detail_route.odb,$@)

# The ECO's database goes to the final stage; TOP_ECO=0 takes the detailed route as it is.
TOP_ECO ?= 1
TOP_ROUTED = $(TOP_OUT)/layout/$(if $(filter 1,$(TOP_ECO)),eco,detail_route).odb

$(TOP_OUT)/final.sum: $(TOP_ROUTED) top-force
	$(call top_stamp,$< $(TOP_FLOW)/final.tcl $(TOP_FLOW)/feeds.tcl $(TOP_SCRIPTS))

$(TOP_OUT)/final/final.odb: $(TOP_OUT)/final.sum
	$(call top_stage,final,$(TOP_ROUTED),$@)

# The partition's GDS joins the stream once its flow has written one. The SRAMs, the
# partition's own among them, have no layout and stay empty cells.
TOP_PARTITION_GDS = $(BUILD)/swizzler_partition/final/final.gds
TOP_GDS_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LR]_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds)) $(wildcard $(TOP_PARTITION_GDS))
TOP_GDS_EMPTY = fakeregfile_64x64|fakeram7_64x256$(if $(wildcard $(TOP_PARTITION_GDS)),,|swizzler_partition)
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(VIEWS_OUT)/swizzler_partition.lef

$(TOP_OUT)/gds.sum: $(TOP_OUT)/final/final.odb top-force
	$(call top_stamp,$< $(TOP_GDS_CELLS),$(TOP_GDS_EMPTY))

$(TOP_OUT)/final/final.gds: $(TOP_OUT)/gds.sum
	@cd $(CURDIR) && start=$$(date +%s) && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_OUT)/final/klayout.lyt \
	    --lef-files $(TOP_LEFS) --reference-dir $(abspath $(TOP_OUT)/final) > $(TOP_OUT)/logs/gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=swizzler \
	    -rd in_def=$(TOP_OUT)/final/final.def -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(TOP_OUT)/final/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_OUT)/logs/gds.log 2>&1 \
	  || { tail -40 $(TOP_OUT)/logs/gds.log; exit 1; }; \
	  echo "klayout gds: $$(( $$(date +%s) - start )) s"

# layout picture for the documents, with the partitions as abstracts
TOP_PICTURE = doc/images/swizzler.png
# The supply straps and the M7 wiring over the partitions hide the floorplan, so the picture
# leaves out the supply nets and the layers above M6.
TOP_PICTURE_HIDDEN = Nets/Power Nets/Ground Layers/M7 Layers/V6 Layers/M8 Layers/V7 Layers/M9 Layers/V8
$(TOP_PICTURE): $(TOP_OUT)/final/final.odb flow/common/picture.tcl flow/top.mk
	@mkdir -p $(@D) && cd $(CURDIR) && QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ RESOLUTION=0.5 \
	  HIDDEN="$(TOP_PICTURE_HIDDEN)" $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TOP_OUT)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/picture.log; exit 1; }

top-synth: $(TOP_OUT)/synth/netlist.v
top-floorplan: $(TOP_OUT)/layout/floorplan.odb
top-pdn: $(TOP_OUT)/layout/pdn.odb
top-scan: $(TOP_OUT)/layout/scan.odb
top-place: $(TOP_OUT)/layout/global_place.odb
top-detail: $(TOP_OUT)/layout/detail_place.odb
top-report: $(TOP_OUT)/reports/worst_paths.txt
top-cts: $(TOP_OUT)/layout/cts.odb
top-global-route: $(TOP_OUT)/layout/global_route.odb
top-detail-route: $(TOP_OUT)/layout/detail_route.odb
top-eco: $(TOP_OUT)/layout/eco.odb
top-final: $(TOP_OUT)/final/final.odb
top-gds: $(TOP_OUT)/final/final.gds
top-picture: $(TOP_PICTURE)

# The feed points in the sign-off configuration must be those of the grid that the flow builds.
TOP_SOURCES = $(TOP_OUT)/reports/power_sources_grid.toml
$(TOP_SOURCES): $(TOP_OUT)/layout/pdn.odb $(TOP_FLOW)/sources.tcl $(TOP_FLOW)/feeds.tcl $(TOP_FLOW)/settings.tcl
	@mkdir -p $(dir $@)
	@cd $(CURDIR) && IN=$< OUT=$@ REPORTS=$(TOP_OUT)/reports $(OPENROAD) -no_init -no_splash -exit \
	  $(TOP_FLOW)/sources.tcl > $(TOP_OUT)/logs/sources.log 2>&1 || { tail -20 $(TOP_OUT)/logs/sources.log; exit 1; }

top-sources: $(TOP_SOURCES)
	@checks/sources.py $(TOP_SOURCES) signoff/swizzler.toml

# The case moves one VDD point of the configuration 90 um east.
top-sources-bad: $(TOP_SOURCES)
	@mkdir -p $(BUILD)/checks/sources-bad
	@sed -f tests/cases/sources_point_moved.sed signoff/swizzler.toml > $(BUILD)/checks/sources-bad/swizzler.toml
	@EXPECT="1 grid points missing" checks/expect_fail.sh sources $(BUILD)/checks/sources-bad/check.log \
	  checks/sources.py $(TOP_SOURCES) $(BUILD)/checks/sources-bad/swizzler.toml

top-early: $(TOP_OUT)/synth/netlist.v
	signoff run signoff/swizzler.toml --early $< --out $(BUILD)/signoff/swizzler.early
