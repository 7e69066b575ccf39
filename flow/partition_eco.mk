BUILD ?= build
OPENROAD ?= openroad
PYTHON ?= python3

# The late change is carried into the partition's routed database. The start database and
# the netlist it was built from are the base build's, unless given on the command line.
PARTITION_ECO_OUT = $(BUILD)/swizzler_partition_eco
PARTITION_ECO_FLOW = flow/swizzler_partition_eco
PARTITION_ECO_START ?= $(PARTITION_OUT)/final/final.odb
PARTITION_ECO_BASE_NETLIST ?= $(PARTITION_OUT)/synth/netlist.v
PARTITION_ECO_START_MARKERS ?= $(PARTITION_OUT)/reports/$(if $(filter 1,$(PARTITION_ECO)),eco,route)_drc.rpt
PARTITION_ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_OUT)/rtl/%,$(PARTITION_RTL))
override PARTITION_ECO_THREADS := 3
override PARTITION_ECO_ROUTE_THREADS := 4

.PHONY: partition-eco-synth partition-eco-patch partition-eco-patch-bad partition-eco-route \
	partition-eco-final partition-eco-handoff partition-eco-scan-sim

# synthesis of the patched RTL, with the base partition's own settings
$(PARTITION_ECO_OUT)/synth.sum: $(ECO_RTL_OUT)/rtl.applied partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/config.mk $(PARTITION_SDC),$(PARTITION_SYNTH_DONT_USE))

$(PARTITION_ECO_OUT)/synth/netlist.v: $(PARTITION_ECO_OUT)/synth.sum
	@start=$$(date +%s) && $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/$(PARTITION_FLOW)/config.mk REPO_ROOT=$(CURDIR) \
	  WORK_HOME=$(abspath $(PARTITION_ECO_OUT))/orfs VERILOG_FILES="$(abspath $(PARTITION_ECO_RTL))" \
	  DONT_USE_CELLS="$(PARTITION_SYNTH_DONT_USE)" NUM_CORES=$(PARTITION_ECO_THREADS) \
	  do-yosys-canonicalize do-yosys > $(PARTITION_ECO_OUT)/logs/synth.log 2>&1 \
	  || { tail -40 $(PARTITION_ECO_OUT)/logs/synth.log; exit 1; }; \
	  echo "yosys synthesis: $$(( $$(date +%s) - start )) s"
	@mkdir -p $(@D)
	@cp $(PARTITION_ECO_OUT)/orfs/results/asap7/swizzler_partition/base/1_2_yosys.v $@

partition-eco-synth: $(PARTITION_ECO_OUT)/synth/netlist.v

# the patch between the two netlists, proven by ABC
PARTITION_ECO_PATCH = $(PARTITION_ECO_OUT)/patch
PARTITION_ECO_LIBERTY = $(filter-out %_250407.lib.gz,$(foreach group,AO OA SIMPLE INVBUF, \
	$(wildcard $(PARTITION_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_RVT_TT_nldm_*.lib.gz)))
partition_eco_patch = $(PYTHON) $(PARTITION_ECO_FLOW)/netlist_patch.py --base $(1) --patched $(2) \
  --lef $(PARTITION_LEFS) --liberty $(PARTITION_ECO_LIBERTY) --out $(3)

$(PARTITION_ECO_PATCH)/patch.txt: $(PARTITION_ECO_BASE_NETLIST) $(PARTITION_ECO_OUT)/synth/netlist.v \
		$(PARTITION_ECO_FLOW)/netlist_patch.py
	@mkdir -p $(@D) $(PARTITION_ECO_OUT)/logs
	@$(call partition_eco_patch,$(PARTITION_ECO_BASE_NETLIST),$(PARTITION_ECO_OUT)/synth/netlist.v,$(@D)) \
	  > $(PARTITION_ECO_OUT)/logs/patch.log 2>&1 || { cat $(PARTITION_ECO_OUT)/logs/patch.log; exit 1; }
	@grep -E '^(cells added|registers removed|endpoints changed|PASS)' $(PARTITION_ECO_OUT)/logs/patch.log

partition-eco-patch: $(PARTITION_ECO_PATCH)/patch.txt

# The patch computer must refuse a register moved onto another clock gate.
partition-eco-patch-bad: $(PARTITION_ECO_OUT)/synth/netlist.v
	@mkdir -p $(PARTITION_ECO_OUT)/patch-bad
	@sed -f tests/cases/eco_patch_register_reclocked.sed $< > $(PARTITION_ECO_OUT)/patch-bad/netlist.v
	@EXPECT="clock tree is frozen" checks/expect_fail.sh netlist-patch $(PARTITION_ECO_OUT)/patch-bad/check.log \
	  $(call partition_eco_patch,$(PARTITION_ECO_BASE_NETLIST),$(PARTITION_ECO_OUT)/patch-bad/netlist.v,$(PARTITION_ECO_OUT)/patch-bad)

define partition_eco_stage
@cd $(CURDIR) && start=$$(date +%s) && NUM_CORES=$(PARTITION_ECO_THREADS) ROUTE_CORES=$(PARTITION_ECO_ROUTE_THREADS) \
  SDC=$(PARTITION_SDC) REPORTS=$(PARTITION_ECO_OUT)/reports IN=$(2) OUT=$(3) PATCH=$(PARTITION_ECO_PATCH)/patch.txt \
  $(OPENROAD) -no_init -no_splash -exit $(PARTITION_ECO_FLOW)/$(1).tcl > $(PARTITION_ECO_OUT)/logs/$(1).log 2>&1 \
  || { tail -40 $(PARTITION_ECO_OUT)/logs/$(1).log; exit 1; }; \
  echo "openroad $(1): $$(( $$(date +%s) - start )) s"
endef

# The first legalization reads the router's markers of the start database, which the base
# partition's last route left.
$(PARTITION_ECO_OUT)/eco.sum: $(PARTITION_ECO_START) $(PARTITION_ECO_PATCH)/patch.txt partition-force
	$(call partition_stamp,$(PARTITION_ECO_START) $(PARTITION_ECO_START_MARKERS) $(PARTITION_ECO_PATCH)/patch.txt \
	  $(PARTITION_ECO_FLOW)/eco.tcl flow/common/eco_route.tcl flow/eco/route_repair.tcl flow/common/extraction.tcl flow/common/scan.tcl \
	  $(PARTITION_ROUTE_SCRIPTS) $(PARTITION_CONSTRAINTS),threads $(PARTITION_ECO_THREADS) $(PARTITION_ECO_ROUTE_THREADS))

$(PARTITION_ECO_OUT)/layout/eco.odb: $(PARTITION_ECO_OUT)/eco.sum
	@mkdir -p $(PARTITION_ECO_OUT)/reports
	@cp $(PARTITION_ECO_START_MARKERS) $(PARTITION_ECO_OUT)/reports/route_drc.rpt
	$(call partition_eco_stage,eco,$(PARTITION_ECO_START),$@)

partition-eco-route: $(PARTITION_ECO_OUT)/layout/eco.odb

# final stage, GDS and views by the base partition's own scripts
$(PARTITION_ECO_OUT)/final.sum: $(PARTITION_ECO_OUT)/layout/eco.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/final.tcl $(PARTITION_ROUTE_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_ECO_OUT)/final/final.odb: private PARTITION_OUT = $(PARTITION_ECO_OUT)
$(PARTITION_ECO_OUT)/final/final.odb: $(PARTITION_ECO_OUT)/final.sum
	$(call partition_stage,final,$(PARTITION_ECO_OUT)/layout/eco.odb,$@,$(PARTITION_ECO_THREADS))

$(PARTITION_ECO_OUT)/final/final.gds: $(PARTITION_ECO_OUT)/final/final.odb
	@cd $(CURDIR) && start=$$(date +%s) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(PARTITION_LEFS) --reference-dir $(@D) > $(PARTITION_ECO_OUT)/logs/gds.log 2>&1 \
	  && GDS_ALLOW_EMPTY='fakeram7_64x256' klayout -zz -rd design_name=swizzler_partition \
	  -rd in_def=$(@D)/final.def -rd in_files="$(PARTITION_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(PARTITION_ECO_OUT)/logs/gds.log 2>&1 \
	  || { tail -40 $(PARTITION_ECO_OUT)/logs/gds.log; exit 1; }; \
	  echo "klayout gds: $$(( $$(date +%s) - start )) s"

PARTITION_ECO_VIEWS = $(PARTITION_ECO_OUT)/views
$(PARTITION_ECO_VIEWS)/handoff.sum: $(PARTITION_ECO_OUT)/final/final.odb partition-force
	$(call partition_stamp,$< $(PARTITION_FLOW)/views.tcl flow/common/tied_outputs.tcl flow/common/input_slew_limits.tcl flow/common/extraction.tcl $(PARTITION_ROUTE_SCRIPTS) $(PARTITION_CONSTRAINTS))

$(PARTITION_ECO_VIEWS)/final.v: $(PARTITION_ECO_VIEWS)/handoff.sum
	@cd $(CURDIR) && mkdir -p $(PARTITION_ECO_VIEWS) && for view in ss tt ff func shift; do \
	  NUM_CORES=$(PARTITION_ECO_THREADS) VIEW=$$view SDC=$(PARTITION_SDC) IN=$(PARTITION_ECO_OUT)/final/final.odb \
	  OUT=$(PARTITION_ECO_VIEWS) REPORTS=$(PARTITION_ECO_OUT)/reports \
	  $(OPENROAD) -no_init -no_splash -exit $(PARTITION_FLOW)/views.tcl > $(PARTITION_ECO_OUT)/logs/views_$$view.log 2>&1 \
	  || { tail -40 $(PARTITION_ECO_OUT)/logs/views_$$view.log; exit 1; }; \
	  echo "openroad views: $$view"; \
	done

partition-eco-final: $(PARTITION_ECO_OUT)/final/final.odb $(PARTITION_ECO_OUT)/final/final.gds
partition-eco-handoff: partition-eco-final $(PARTITION_ECO_VIEWS)/final.v

# scan shift through every chain of the changed partition
partition-eco-scan-sim: $(PARTITION_ECO_OUT)/final/final.odb
	@SCAN_DB=$< SCAN_TOP=swizzler_partition SCAN_LEFS="$(SCAN_PARTITION_LEFS)" \
	  checks/scan_sim.sh scan-sim $(PARTITION_ECO_OUT)/scan-sim
