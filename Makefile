BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
export BUILD THREADS

.PHONY: all bench early model clean test signoff

all: partition-place top-place

-include flow/partition.mk
-include flow/top.mk
-include flow/checks.mk

# the test command, which CI runs
test:
	flow/test.sh

# every level from a clean checkout to GDS, then the whole sign-off and the own checks
# The partition's run must come first, since the top's levels check reads it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: partition-handoff partition-picture top-gds top-picture
	@status=0; \
	$(SIGNOFF) run signoff/swizzler_partition.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/swizzler.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

bench:
	$(SIGNOFF) run signoff/swizzler.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench-swizzler
	$(SIGNOFF) run signoff/swizzler_partition.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench-swizzler_partition

model:
	$(MAKE) -C protocol all counterexamples OUT=$(abspath $(BUILD))/protocol

clean:
	rm -rf $(BUILD)/swizzler $(BUILD)/swizzler_partition $(BUILD)/signoff
