BUILD ?= build

# The late change is kept as a patch, so that rtl/ still builds the frozen revision.
ECO_RTL_OUT = $(BUILD)/eco_rtl
ECO_RTL_PATCH ?= eco/late_change.patch
ECO_RTL_SOURCES = $(sort $(shell find rtl -type f))

.PHONY: eco-rtl eco-rtl-force

eco-rtl: $(ECO_RTL_OUT)/rtl.applied

eco-rtl-force:

# as for the stages: the copy is made again when the checksums change, not the dates
$(ECO_RTL_OUT)/rtl.sum: $(ECO_RTL_SOURCES) $(ECO_RTL_PATCH) eco-rtl-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_SOURCES) $(ECO_RTL_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A hunk that needs fuzz or lands at an offset fails too, because the change is carried
# into the routed database by register name and must match the frozen RTL line for line.
$(ECO_RTL_OUT)/rtl.applied: $(ECO_RTL_OUT)/rtl.sum
	@rm -rf $@ $(ECO_RTL_OUT)/rtl $(ECO_RTL_OUT)/rtl.new
	@mkdir -p $(ECO_RTL_OUT)/rtl.new
	@cp -R rtl/. $(ECO_RTL_OUT)/rtl.new/
	@patch -d $(ECO_RTL_OUT)/rtl.new -p2 --fuzz=0 --forward --batch --no-backup-if-mismatch \
	  -i $(abspath $(ECO_RTL_PATCH)) > $(ECO_RTL_OUT)/patch.log 2>&1 \
	  || { cat $(ECO_RTL_OUT)/patch.log; echo "$(ECO_RTL_PATCH) does not apply to rtl/"; exit 1; }
	@if grep -Eiq 'offset|fuzz|reject' $(ECO_RTL_OUT)/patch.log; then \
	  cat $(ECO_RTL_OUT)/patch.log; echo "$(ECO_RTL_PATCH) does not apply cleanly to rtl/"; exit 1; fi
	@mv $(ECO_RTL_OUT)/rtl.new $(ECO_RTL_OUT)/rtl
	@cp $< $@
	@echo "eco rtl: $(ECO_RTL_PATCH) applied to $(ECO_RTL_OUT)/rtl"

# The testbench of the next stepping is kept as a patch too, so that tb/ still tests the frozen
# revision. Its copy is made and checked in the same way as the RTL's.
ECO_TB_PATCH ?= eco/late_change_tb.patch
ECO_TB_SOURCES = $(sort $(shell find tb -type f))

.PHONY: eco-tb

eco-tb: $(ECO_RTL_OUT)/tb.applied

$(ECO_RTL_OUT)/tb.sum: $(ECO_TB_SOURCES) $(ECO_TB_PATCH) eco-rtl-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_TB_SOURCES) $(ECO_TB_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RTL_OUT)/tb.applied: $(ECO_RTL_OUT)/tb.sum
	@rm -rf $@ $(ECO_RTL_OUT)/tb $(ECO_RTL_OUT)/tb.new
	@mkdir -p $(ECO_RTL_OUT)/tb.new
	@cp -R tb/. $(ECO_RTL_OUT)/tb.new/
	@patch -d $(ECO_RTL_OUT)/tb.new -p2 --fuzz=0 --forward --batch --no-backup-if-mismatch \
	  -i $(abspath $(ECO_TB_PATCH)) > $(ECO_RTL_OUT)/tb_patch.log 2>&1 \
	  || { cat $(ECO_RTL_OUT)/tb_patch.log; echo "$(ECO_TB_PATCH) does not apply to tb/"; exit 1; }
	@if grep -Eiq 'offset|fuzz|reject' $(ECO_RTL_OUT)/tb_patch.log; then \
	  cat $(ECO_RTL_OUT)/tb_patch.log; echo "$(ECO_TB_PATCH) does not apply cleanly to tb/"; exit 1; fi
	@mv $(ECO_RTL_OUT)/tb.new $(ECO_RTL_OUT)/tb
	@cp $< $@
	@echo "eco tb: $(ECO_TB_PATCH) applied to $(ECO_RTL_OUT)/tb"
