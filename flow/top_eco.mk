BUILD ?= build
OPENROAD ?= openroad

# Revision B of the top keeps the base top's final layout and takes the partition of the late
# change through its hand-off views. The start database, its netlist and the partition's views
# are the base builds', unless given on the command line.
TOP_ECO_OUT = $(BUILD)/swizzler_eco
TOP_ECO_FLOW = flow/swizzler_eco
TOP_ECO_BASE ?= $(TOP_OUT)
TOP_ECO_START ?= $(TOP_ECO_BASE)/final/final.odb
TOP_ECO_BASE_NETLIST ?= $(TOP_ECO_BASE)/synth/netlist.v
TOP_ECO_START_MARKERS ?= $(TOP_ECO_BASE)/reports/route_drc.rpt
TOP_ECO_VIEWS ?= $(PARTITION_ECO_VIEWS)
TOP_ECO_PARTITION_GDS ?= $(PARTITION_ECO_OUT)/final/final.gds
TOP_ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_OUT)/rtl/%,$(TOP_RTL))
override TOP_ECO_THREADS := 3
override TOP_ECO_ROUTE_THREADS := 3

TOP_ECO_VIEW_FILES = $(TOP_ECO_VIEWS)/swizzler_partition.lef $(TOP_ECO_VIEWS)/swizzler_partition_ss.lib \
	$(TOP_ECO_VIEWS)/swizzler_partition_tt.lib $(TOP_ECO_VIEWS)/swizzler_partition_ff.lib

.PHONY: top-eco-force top-eco-synth top-eco-route top-eco-final top-eco-gds top-eco-picture top-eco-handoff

define top_eco_stamp
@mkdir -p $(@D)/logs
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@echo 'threads $(TOP_ECO_THREADS), routes $(TOP_ECO_ROUTE_THREADS)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define top_eco_stage
@cd $(CURDIR) && start=$$(date +%s) && NUM_CORES=$(TOP_ECO_THREADS) ROUTE_CORES=$(TOP_ECO_ROUTE_THREADS) SDC=$(TOP_SDC) \
  REPORTS=$(TOP_ECO_OUT)/reports IN=$(3) OUT=$(4) NETLIST=$(TOP_ECO_OUT)/synth/netlist.v \
  PARTITION_LEF=$(TOP_ECO_VIEWS)/swizzler_partition.lef PARTITION_LIB=$(TOP_ECO_VIEWS)/swizzler_partition_ss.lib \
  PARTITION_CLOCK=$(TOP_ECO_VIEWS)/swizzler_partition_clock.txt \
  $(OPENROAD) -no_init -no_splash -exit $(2) > $(TOP_ECO_OUT)/logs/$(1).log 2>&1 \
  || { tail -40 $(TOP_ECO_OUT)/logs/$(1).log; exit 1; }; \
  echo "openroad $(1): $$(( $$(date +%s) - start )) s"
endef

top-eco-force:

$(TOP_ECO_VIEW_FILES): $(TOP_ECO_VIEWS)/final.v
	@test -f $@ || { echo "$@ is missing from the partition's hand-off"; exit 1; }

# synthesis of the patched RTL, with the top's own settings
$(TOP_ECO_OUT)/synth.sum: $(ECO_RTL_OUT)/rtl.applied top-eco-force
	$(call top_eco_stamp,$< $(TOP_FLOW)/config.mk $(TOP_SDC),$(TOP_SYNTH_DONT_USE))

$(TOP_ECO_OUT)/synth/netlist.v: $(TOP_ECO_OUT)/synth.sum
	@start=$$(date +%s) && $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk REPO_ROOT=$(CURDIR) \
	  WORK_HOME=$(abspath $(TOP_ECO_OUT))/orfs VERILOG_FILES="$(abspath $(TOP_ECO_RTL))" \
	  DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" NUM_CORES=$(TOP_ECO_THREADS) \
	  do-yosys-canonicalize do-yosys > $(TOP_ECO_OUT)/logs/synth.log 2>&1 \
	  || { tail -40 $(TOP_ECO_OUT)/logs/synth.log; exit 1; }; \
	  echo "yosys synthesis: $$(( $$(date +%s) - start )) s"
	@mkdir -p $(@D)
	@cp $(TOP_ECO_OUT)/orfs/results/asap7/swizzler/base/1_2_yosys.v $@

# The late change touches only the partition, which the top's synthesis keeps as a black box,
# so the netlist must be the base top's. Only the source attributes may differ, since they name
# the RTL copy. The layout stages go on from the base top's database only when the two match.
top_eco_netlist_body = sed -E -e 's/\(\* src = "[^"]*" \*\)//g' -e '/^[[:space:]]*$$/d' $(1)

$(TOP_ECO_OUT)/synth/same_as_base.txt: $(TOP_ECO_OUT)/synth/netlist.v $(TOP_ECO_BASE_NETLIST)
	@rm -f $@
	@$(call top_eco_netlist_body,$<) > $(@D)/netlist.body
	@$(call top_eco_netlist_body,$(TOP_ECO_BASE_NETLIST)) > $(@D)/base.body
	@if ! diff $(@D)/base.body $(@D)/netlist.body > $(@D)/netlist.diff; then \
	  head -20 $(@D)/netlist.diff; \
	  echo "FAIL top-eco-synth: $< differs from $(TOP_ECO_BASE_NETLIST) in $$(grep -c '^[<>]' $(@D)/netlist.diff) lines"; \
	  exit 1; fi
	@echo "$< equals $(TOP_ECO_BASE_NETLIST) but for source attributes, $$(wc -l < $(@D)/netlist.body) lines" > $@
	@cat $@

top-eco-synth: $(TOP_ECO_OUT)/synth/same_as_base.txt

# Partition abstract check, timing at every corner in both modes, and the base top's ECO
# steps if anything fails. The first legalization of such an ECO reads the router's markers
# of the base top's last route.
$(TOP_ECO_OUT)/eco.sum: $(TOP_ECO_START) $(TOP_ECO_OUT)/synth/same_as_base.txt $(TOP_ECO_VIEW_FILES) top-eco-force
	$(call top_eco_stamp,$(TOP_ECO_START) $(TOP_ECO_START_MARKERS) $(TOP_ECO_VIEW_FILES) \
	  $(TOP_ECO_FLOW)/eco.tcl $(TOP_ECO_FLOW)/timing.tcl $(TOP_FLOW)/eco.tcl flow/eco/route_repair.tcl $(TOP_FLOW)/clocks.tcl \
	  $(TOP_SCRIPTS) $(TOP_CONSTRAINTS),)

$(TOP_ECO_OUT)/layout/eco.odb: $(TOP_ECO_OUT)/eco.sum
	@mkdir -p $(TOP_ECO_OUT)/reports $(@D)
	@cp $(TOP_ECO_START_MARKERS) $(TOP_ECO_OUT)/reports/route_drc.rpt
	$(call top_eco_stage,eco,$(TOP_ECO_FLOW)/eco.tcl,$(TOP_ECO_START),$@)
	@cat $(TOP_ECO_OUT)/reports/eco_timing.txt

top-eco-route: $(TOP_ECO_OUT)/layout/eco.odb

# final stage by the base top's own script: fill, netlist, DEF, parasitics and feed points
$(TOP_ECO_OUT)/final.sum: $(TOP_ECO_OUT)/layout/eco.odb top-eco-force
	$(call top_eco_stamp,$< $(TOP_ECO_VIEWS)/swizzler_partition_ss.lib $(TOP_FLOW)/final.tcl $(TOP_FLOW)/feeds.tcl $(TOP_SCRIPTS),)

$(TOP_ECO_OUT)/final/final.odb: $(TOP_ECO_OUT)/final.sum
	$(call top_eco_stage,final,$(TOP_FLOW)/final.tcl,$(TOP_ECO_OUT)/layout/eco.odb,$@)

# The partition of the late change joins the stream; the SRAMs stay empty cells.
TOP_ECO_GDS_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LR]_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds)) $(TOP_ECO_PARTITION_GDS)
TOP_ECO_GDS_EMPTY = fakeregfile_64x64|fakeram7_64x256
TOP_ECO_LEFS = $(filter-out $(VIEWS_OUT)/swizzler_partition.lef,$(TOP_LEFS)) $(TOP_ECO_VIEWS)/swizzler_partition.lef

$(TOP_ECO_OUT)/gds.sum: $(TOP_ECO_OUT)/final/final.odb $(TOP_ECO_PARTITION_GDS) top-eco-force
	$(call top_eco_stamp,$< $(TOP_ECO_GDS_CELLS),$(TOP_ECO_GDS_EMPTY))

$(TOP_ECO_OUT)/final/final.gds: $(TOP_ECO_OUT)/gds.sum
	@cd $(CURDIR) && start=$$(date +%s) && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_ECO_OUT)/final/klayout.lyt \
	    --lef-files $(TOP_ECO_LEFS) --reference-dir $(abspath $(TOP_ECO_OUT)/final) > $(TOP_ECO_OUT)/logs/gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='$(TOP_ECO_GDS_EMPTY)' klayout -zz -rd design_name=swizzler \
	    -rd in_def=$(TOP_ECO_OUT)/final/final.def -rd in_files="$(TOP_ECO_GDS_CELLS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(TOP_ECO_OUT)/final/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_ECO_OUT)/logs/gds.log 2>&1 \
	  || { tail -40 $(TOP_ECO_OUT)/logs/gds.log; exit 1; }; \
	  echo "klayout gds: $$(( $$(date +%s) - start )) s"

# layout picture, drawn as the base top's
TOP_ECO_PICTURE = doc/images/swizzler_eco.png
$(TOP_ECO_PICTURE): $(TOP_ECO_OUT)/final/final.odb flow/common/picture.tcl flow/top_eco.mk
	@mkdir -p $(@D) && cd $(CURDIR) && QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ RESOLUTION=0.5 \
	  HIDDEN="$(TOP_PICTURE_HIDDEN)" $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TOP_ECO_OUT)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_ECO_OUT)/logs/picture.log; exit 1; }

# Sign-off's frozen check refuses a final database that equals its start byte for byte, which
# is what revision B is when the top needs no ECO of its own. This check stands in for it then.
.PHONY: top-eco-unchanged
top-eco-unchanged:
	@final=$(TOP_ECO_OUT)/final/final.odb; \
	for file in $$final $(TOP_ECO_START); do \
	  test -f $$file || { echo "FAIL top-eco-unchanged: cannot run: no $$file"; exit 1; }; done; \
	if cmp -s $$final $(TOP_ECO_START); then \
	  echo "PASS top-eco-unchanged: $$final equals $(TOP_ECO_START) byte for byte"; \
	else \
	  echo "FAIL top-eco-unchanged: $$final differs from $(TOP_ECO_START), so sign-off's frozen check judges it"; exit 1; fi

top-eco-final: $(TOP_ECO_OUT)/final/final.odb
top-eco-gds: $(TOP_ECO_OUT)/final/final.gds
top-eco-picture: $(TOP_ECO_PICTURE)
top-eco-handoff: top-eco-gds top-eco-picture
