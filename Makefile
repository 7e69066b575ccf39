BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
export BUILD THREADS

.PHONY: all bench early model clean test

all: partition-place top-place

-include flow/partition.mk
-include flow/top.mk
-include flow/checks.mk

# the test command, which CI runs
test:
	flow/test.sh

bench:
	$(SIGNOFF) run signoff/swizzler.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench-swizzler
	$(SIGNOFF) run signoff/swizzler_partition.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench-swizzler_partition

model:
	$(MAKE) -C protocol all counterexamples OUT=$(abspath $(BUILD))/protocol

clean:
	rm -rf $(BUILD)/swizzler $(BUILD)/swizzler_partition $(BUILD)/signoff
