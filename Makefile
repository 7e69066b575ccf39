BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
export BUILD THREADS

.PHONY: all bench early model clean test signoff

all: partition-place top-place

-include flow/partition.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/eco_rtl.mk
-include flow/bench_cases.mk
-include flow/partition_eco.mk
-include flow/top_eco.mk
-include flow/checks_eco.mk
-include flow/handoff.mk

# the test command, which CI runs
test:
	flow/test.sh

# every level of both revisions from a clean checkout to GDS, then the whole sign-off and the
# own checks
# The partition's sign-off runs beside the top's flow (make -j4 signoff), and the top's after
# it, since the top's levels check reads it. Revision B's top waits for its own partition's
# sign-off only, so that it runs beside the base top's. A sign-off that ends in FAIL stops nothing: each
# writes its exit status, and the signoff target fails at the end if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
PARTITION_SIGNOFF_THREADS ?= $(THREADS)
.PHONY: signoff-partition signoff-top
signoff-partition: partition-handoff partition-picture
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/swizzler_partition.status
	@$(SIGNOFF) run signoff/swizzler_partition.toml -j $(PARTITION_SIGNOFF_THREADS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(BUILD)/signoff/swizzler_partition.status

signoff-top: top-gds top-picture top-sources signoff-partition
	@rm -f $(BUILD)/signoff/swizzler.status
	@$(SIGNOFF) run signoff/swizzler.toml -j $(THREADS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(BUILD)/signoff/swizzler.status

# revision B: the late change carried into the routed partition, and the top on its views
.PHONY: signoff-partition-eco signoff-top-eco
# Revision B's sign-offs run the next stepping's testbench, which eco-tb patches into a copy.
signoff-partition-eco: partition-eco-handoff eco-tb
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/swizzler_partition_eco.status
	@$(SIGNOFF) run signoff/swizzler_partition_eco.toml -j $(PARTITION_SIGNOFF_THREADS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(BUILD)/signoff/swizzler_partition_eco.status

signoff-top-eco: top-eco-gds top-eco-picture eco-tb signoff-partition-eco
	@rm -f $(BUILD)/signoff/swizzler_eco.status
	@$(SIGNOFF) run signoff/swizzler_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(BUILD)/signoff/swizzler_eco.status

signoff: signoff-top signoff-top-eco
	@status=0; \
	for level in swizzler_partition swizzler swizzler_partition_eco swizzler_eco; do \
	  test "$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null)" = 0 || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks-eco || status=1; \
	exit $$status

bench:
	$(SIGNOFF) run signoff/swizzler.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench-swizzler
	$(SIGNOFF) run signoff/swizzler_partition.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench-swizzler_partition

model:
	$(MAKE) -C protocol all counterexamples OUT=$(abspath $(BUILD))/protocol

clean:
	rm -rf $(BUILD)/swizzler $(BUILD)/swizzler_partition $(BUILD)/signoff
