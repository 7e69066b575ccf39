BUILD ?= build
OPENROAD ?= openroad

HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_FLOW = flow/handoff
# Pinned as in the other flows, and small: the hand-off runs beside routing jobs.
override HANDOFF_THREADS := 2

# The final databases of both revisions, each with its partition's hand-off views. Revision B
# keeps the base top's layout, so both tops share the base top's global route, and the
# late change routed the partition's nets without a new global route.
HANDOFF_BASE_TOP ?= $(BUILD)/swizzler
HANDOFF_BASE_PARTITION ?= $(BUILD)/swizzler_partition
HANDOFF_ECO_TOP ?= $(BUILD)/swizzler_eco
HANDOFF_ECO_PARTITION ?= $(BUILD)/swizzler_partition_eco
HANDOFF_TOP_ROUTE ?= $(HANDOFF_BASE_TOP)/layout/global_route.odb
HANDOFF_PARTITION_ROUTE ?= $(HANDOFF_BASE_PARTITION)/layout/global_route.odb

HANDOFF_SCRIPTS = $(HANDOFF_FLOW)/setup.tcl flow/common/setup.tcl flow/common/extraction.tcl
HANDOFF_TOP_SCRIPTS = $(HANDOFF_SCRIPTS) flow/swizzler/settings.tcl
HANDOFF_PARTITION_SCRIPTS = $(HANDOFF_SCRIPTS) flow/swizzler_partition/settings.tcl flow/swizzler_partition/route_settings.tcl
HANDOFF_MAP = QT_QPA_PLATFORM=offscreen MAP_GRID=4
# maps of about 500 by 220 pixels (top) and 200 by 290 (partition)
HANDOFF_MAP_swizzler = $(HANDOFF_MAP) MAP_RESOLUTION=1.0
HANDOFF_MAP_swizzler_partition = $(HANDOFF_MAP) MAP_RESOLUTION=0.6

.PHONY: handoff handoff-force handoff-images

handoff-force:

# A step runs again when the checksums of its inputs change, not their dates.
define handoff_stamp
@mkdir -p $(@D)/logs
@sha256sum $(1) > $@.new
@echo 'threads $(HANDOFF_THREADS)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# script, log, environment
define handoff_session
cd $(CURDIR) && start=$$(date +%s) && $(3) NUM_CORES=$(HANDOFF_THREADS) \
  $(OPENROAD) -no_init -no_splash -exit $(HANDOFF_FLOW)/$(1).tcl > $(2) 2>&1 \
  || { tail -40 $(2); exit 1; }; \
  echo "openroad $(1) $(notdir $(basename $(2))): $$(( $$(date +%s) - start )) s"
endef

# One revision: top name, partition name, top folder, partition folder. The top's views
# and timing are written one corner or mode a session; the partition's views are its own
# flow's.
define handoff_revision
HANDOFF_$(1)_OUT = $$(HANDOFF_OUT)/$(1)
HANDOFF_$(1)_PARTITION_OUT = $$(HANDOFF_OUT)/$(2)
HANDOFF_$(1)_TOP_ENV = LEVEL=swizzler IN=$(3)/final/final.odb OUT=$$(HANDOFF_$(1)_OUT) \
  SDC=constraints/swizzler_func.sdc PARTITION_VIEWS=$(4)/views
HANDOFF_$(1)_PARTITION_ENV = LEVEL=swizzler_partition IN=$(4)/final/final.odb \
  SDC=constraints/swizzler_partition_func.sdc OUT=$$(HANDOFF_$(1)_PARTITION_OUT)/reports
HANDOFF_$(1)_PARTITION_VIEWS = $(4)/views/swizzler_partition.lef $(4)/views/swizzler_partition_ss.lib \
  $(4)/views/swizzler_partition_tt.lib $(4)/views/swizzler_partition_ff.lib $(4)/views/swizzler_partition_clock.txt

$(4)/views/swizzler_partition%: $(4)/views/final.v
	@test -f $$@ || { echo "$$@ is missing from the partition's hand-off"; exit 1; }

$$(HANDOFF_$(1)_OUT)/views.sum: $(3)/final/final.odb $$(HANDOFF_$(1)_PARTITION_VIEWS) handoff-force
	$$(call handoff_stamp,$(3)/final/final.odb $$(HANDOFF_$(1)_PARTITION_VIEWS) $$(HANDOFF_FLOW)/views.tcl \
	  $$(HANDOFF_FLOW)/timing.tcl flow/common/tied_outputs.tcl flow/common/input_slew_limits.tcl $$(HANDOFF_TOP_SCRIPTS) $$(wildcard constraints/swizzler_*.sdc))

$$(HANDOFF_$(1)_OUT)/views.sha256: $$(HANDOFF_$(1)_OUT)/views.sum $(3)/final/final.gds
	@rm -f $$(HANDOFF_$(1)_OUT)/clock_*.txt
	@for view in spef ss tt ff; do \
	  $$(call handoff_session,views,$$(HANDOFF_$(1)_OUT)/logs/views_$$$$view.log,VIEW=$$$$view $$(HANDOFF_$(1)_TOP_ENV)); \
	done
	@for mode in func shift; do \
	  $$(call handoff_session,timing,$$(HANDOFF_$(1)_OUT)/logs/timing_$$$$mode.log,MODE=$$$$mode \
	    SPEF=$$(HANDOFF_$(1)_OUT)/swizzler_@.spef SDC_OUT=$$(HANDOFF_$(1)_OUT)/swizzler_$$$$mode.sdc \
	    $$(HANDOFF_$(1)_TOP_ENV) OUT=$$(HANDOFF_$(1)_OUT)/reports); \
	done
	@cat $$(HANDOFF_$(1)_OUT)/clock_ss.txt $$(HANDOFF_$(1)_OUT)/clock_tt.txt $$(HANDOFF_$(1)_OUT)/clock_ff.txt \
	  > $$(HANDOFF_$(1)_OUT)/swizzler_clock.txt && rm $$(HANDOFF_$(1)_OUT)/clock_*.txt
	@cp $(3)/final/final.gds $$(HANDOFF_$(1)_OUT)/swizzler.gds
	@cd $$(HANDOFF_$(1)_OUT) && sha256sum swizzler.gds swizzler.lef swizzler_ss.lib swizzler_tt.lib swizzler_ff.lib \
	  swizzler.v swizzler_ss.spef swizzler_tt.spef swizzler_ff.spef swizzler_func.sdc swizzler_shift.sdc \
	  swizzler_clock.txt > views.sha256.new
	@sha256sum $$(HANDOFF_$(1)_PARTITION_VIEWS) $(4)/final/final.gds >> $$(HANDOFF_$(1)_OUT)/views.sha256.new
	@mv $$(HANDOFF_$(1)_OUT)/views.sha256.new $$@
	@cat $$(HANDOFF_$(1)_OUT)/reports/timing_func_summary.txt $$(HANDOFF_$(1)_OUT)/reports/timing_shift_summary.txt

# the top's pins by interface, edge and layer
$$(HANDOFF_$(1)_OUT)/pins.sum: $(3)/final/final.odb handoff-force
	$$(call handoff_stamp,$(3)/final/final.odb $$(HANDOFF_FLOW)/pins.tcl)

$$(HANDOFF_$(1)_OUT)/reports/pins.rst: $$(HANDOFF_$(1)_OUT)/pins.sum
	@mkdir -p $$(@D)
	@cd $$(CURDIR) && IN=$(3)/final/final.odb OUT=$$@ $$(OPENROAD) -no_init -no_splash -exit $$(HANDOFF_FLOW)/pins.tcl \
	  > $$(HANDOFF_$(1)_OUT)/logs/pins.log 2>&1 || { tail -20 $$(HANDOFF_$(1)_OUT)/logs/pins.log; exit 1; }

# the partition's timing, one mode a session, on its own views' parasitics
$$(HANDOFF_$(1)_PARTITION_OUT)/timing.sum: $(4)/final/final.odb $(4)/views/final.v handoff-force
	$$(call handoff_stamp,$(4)/final/final.odb $(4)/views/swizzler_partition_tt.spef $$(HANDOFF_FLOW)/timing.tcl \
	  $$(HANDOFF_PARTITION_SCRIPTS) $$(wildcard constraints/swizzler_partition_*.sdc))

$$(HANDOFF_$(1)_PARTITION_OUT)/reports/timing_shift_summary.txt: $$(HANDOFF_$(1)_PARTITION_OUT)/timing.sum
	@for mode in func shift; do \
	  $$(call handoff_session,timing,$$(HANDOFF_$(1)_PARTITION_OUT)/logs/timing_$$$$mode.log,MODE=$$$$mode \
	    SPEF=$(4)/views/swizzler_partition_@.spef $$(HANDOFF_$(1)_PARTITION_ENV)); \
	done
	@cat $$(@D)/timing_func_summary.txt $$@

# IR drop, the partition's first, since the top draws each partition's power from it
$$(HANDOFF_$(1)_PARTITION_OUT)/ir.sum: $(4)/final/final.odb $(4)/views/swizzler_partition_tt.spef handoff-force
	$$(call handoff_stamp,$(4)/final/final.odb $(4)/views/swizzler_partition_tt.spef $$(HANDOFF_FLOW)/ir.tcl \
	  $$(HANDOFF_PARTITION_SCRIPTS) constraints/swizzler_partition_func.sdc constraints/swizzler_partition_common.sdc)

$$(HANDOFF_$(1)_PARTITION_OUT)/reports/ir.txt: $$(HANDOFF_$(1)_PARTITION_OUT)/ir.sum
	@$$(call handoff_session,ir,$$(HANDOFF_$(1)_PARTITION_OUT)/logs/ir.log,$$(HANDOFF_MAP_swizzler_partition) MAP_LAYER=M1 \
	  SPEF=$(4)/views/swizzler_partition_tt.spef $$(HANDOFF_$(1)_PARTITION_ENV))
	@cat $$@

$$(HANDOFF_$(1)_OUT)/ir.sum: $$(HANDOFF_$(1)_OUT)/views.sha256 $$(HANDOFF_$(1)_PARTITION_OUT)/reports/ir.txt handoff-force
	$$(call handoff_stamp,$(3)/final/final.odb $$(HANDOFF_$(1)_OUT)/swizzler_tt.spef $$(HANDOFF_$(1)_PARTITION_OUT)/reports/power.txt \
	  $$(HANDOFF_FLOW)/ir.tcl flow/swizzler/feeds.tcl $$(HANDOFF_TOP_SCRIPTS) constraints/swizzler_func.sdc constraints/swizzler_common.sdc)

$$(HANDOFF_$(1)_OUT)/reports/ir.txt: $$(HANDOFF_$(1)_OUT)/ir.sum
	@$$(call handoff_session,ir,$$(HANDOFF_$(1)_OUT)/logs/ir.log,$$(HANDOFF_MAP_swizzler) MAP_LAYER=M6 FEEDS=1 \
	  SPEF=$$(HANDOFF_$(1)_OUT)/swizzler_tt.spef PARTITION_POWER=$$(HANDOFF_$(1)_PARTITION_OUT)/reports/power.txt \
	  $$(HANDOFF_$(1)_TOP_ENV) OUT=$$(HANDOFF_$(1)_OUT)/reports)
	@cat $$@

HANDOFF_$(1)_REPORTS = $$(HANDOFF_$(1)_OUT)/views.sha256 $$(HANDOFF_$(1)_PARTITION_OUT)/reports/timing_shift_summary.txt \
	$$(HANDOFF_$(1)_OUT)/reports/pins.rst \
	$$(HANDOFF_$(1)_OUT)/reports/ir.txt $$(HANDOFF_$(1)_PARTITION_OUT)/reports/ir.txt \
	$$(HANDOFF_$(1)_OUT)/reports/congestion.txt $$(HANDOFF_$(1)_PARTITION_OUT)/reports/congestion.txt
endef

$(eval $(call handoff_revision,swizzler,swizzler_partition,$(HANDOFF_BASE_TOP),$(HANDOFF_BASE_PARTITION)))
$(eval $(call handoff_revision,swizzler_eco,swizzler_partition_eco,$(HANDOFF_ECO_TOP),$(HANDOFF_ECO_PARTITION)))

# congestion, from the base revision's global routes
define handoff_congestion
$$(HANDOFF_OUT)/$(1)/congestion.sum: $(2) handoff-force
	$$(call handoff_stamp,$(2) $$(HANDOFF_FLOW)/congestion.tcl $(3))

$$(HANDOFF_OUT)/$(1)/reports/congestion.txt: $$(HANDOFF_OUT)/$(1)/congestion.sum
	@$$(call handoff_session,congestion,$$(HANDOFF_OUT)/$(1)/logs/congestion.log,$$(HANDOFF_MAP_$(1)) \
	  LEVEL=$(1) IN=$(2) OUT=$$(@D))
	@cat $$@

# Revision B's layout has the base layout's global routing.
$$(HANDOFF_OUT)/$(1)_eco/reports/congestion.txt: $$(HANDOFF_OUT)/$(1)/reports/congestion.txt
	@mkdir -p $$(@D)
	@{ echo "Revision B keeps the base revision's global routing. The table and map are those of"; \
	  echo "$$(HANDOFF_OUT)/$(1)/reports, from $(2)."; cat $$<; } > $$@
	@cp $$(<D)/congestion.png $$(@D)/congestion.png
endef

$(eval $(call handoff_congestion,swizzler,$(HANDOFF_TOP_ROUTE),$(HANDOFF_TOP_SCRIPTS)))
$(eval $(call handoff_congestion,swizzler_partition,$(HANDOFF_PARTITION_ROUTE),$(HANDOFF_PARTITION_SCRIPTS)))

.PHONY: handoff-base handoff-eco handoff-base-views handoff-eco-views handoff-base-ir handoff-eco-ir \
	handoff-base-timing handoff-eco-timing handoff-congestion

handoff-base-views: $(HANDOFF_swizzler_OUT)/views.sha256
handoff-eco-views: $(HANDOFF_swizzler_eco_OUT)/views.sha256
handoff-base-timing: $(HANDOFF_swizzler_OUT)/views.sha256 $(HANDOFF_swizzler_PARTITION_OUT)/reports/timing_shift_summary.txt
handoff-eco-timing: $(HANDOFF_swizzler_eco_OUT)/views.sha256 $(HANDOFF_swizzler_eco_PARTITION_OUT)/reports/timing_shift_summary.txt
handoff-base-ir: $(HANDOFF_swizzler_OUT)/reports/ir.txt
handoff-eco-ir: $(HANDOFF_swizzler_eco_OUT)/reports/ir.txt
handoff-congestion: $(HANDOFF_OUT)/swizzler/reports/congestion.txt $(HANDOFF_OUT)/swizzler_partition/reports/congestion.txt
handoff-base: $(HANDOFF_swizzler_REPORTS)
handoff-eco: $(HANDOFF_swizzler_eco_REPORTS)
handoff: handoff-base handoff-eco

# maps of the base revision for the documents
# The heat maps' texture leaves the GUI's images at 100 to 120 kB, so the copies are cut
# to a palette of 32 colours, which keeps the legend readable at about 15 kB.
HANDOFF_IMAGES = $(foreach level,swizzler swizzler_partition,doc/images/$(level)_ir_VDD.png \
	doc/images/$(level)_ir_VSS.png doc/images/$(level)_congestion.png)
handoff_image = convert $(1) +dither -colors 32 -strip $(2)
doc/images/%_ir_VDD.png: $(HANDOFF_OUT)/%/reports/ir.txt
	@$(call handoff_image,$(HANDOFF_OUT)/$*/reports/ir_VDD.png,$@)
doc/images/%_ir_VSS.png: $(HANDOFF_OUT)/%/reports/ir.txt
	@$(call handoff_image,$(HANDOFF_OUT)/$*/reports/ir_VSS.png,$@)
doc/images/%_congestion.png: $(HANDOFF_OUT)/%/reports/congestion.txt
	@$(call handoff_image,$(HANDOFF_OUT)/$*/reports/congestion.png,$@)
handoff-images: $(HANDOFF_IMAGES)
