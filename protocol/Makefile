RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
OUT ?= ../build/protocol

PASS = merge_base merge_any_grant merge_late slot_base slot_late slot_no_reset
FAIL = merge_plan_load merge_plan_block merge_plan_clear merge_r1 merge_r2 merge_r3 slot_r4 slot_r5

# configurations that must pass
merge_base_MODEL = merge_pipeline
merge_any_grant_MODEL = merge_pipeline
merge_any_grant_SET = GRANT_VALID_ONLY=false
merge_late_MODEL = merge_pipeline
merge_late_SET = LATE_CHANGE=true FREE_GRANTS_FIRST=false
slot_base_MODEL = slot_protocol
slot_late_MODEL = slot_protocol
slot_late_SET = LATE_CHANGE=true
slot_no_reset_MODEL = slot_protocol
slot_no_reset_SET = RESETS=0

# rejected rules, each with the error it must raise
merge_plan_load_MODEL = merge_pipeline
merge_plan_load_SET = PLAN_PORT_LOAD=true
merge_plan_load_EXPECT = no progress under fair grants
merge_plan_block_MODEL = merge_pipeline
merge_plan_block_SET = PLAN_READ_BLOCK=true
merge_plan_block_EXPECT = merge and drain access one macro
merge_plan_clear_MODEL = merge_pipeline
merge_plan_clear_SET = PLAN_COMPLETE_CLEAR=true
merge_plan_clear_EXPECT = port loads an unknown lane
merge_r1_MODEL = merge_pipeline
merge_r1_SET = REVIEW_CASE=1
merge_r1_EXPECT = merge and drain access one macro
merge_r2_MODEL = merge_pipeline
merge_r2_SET = REVIEW_CASE=2
merge_r2_EXPECT = port leaves a slot before its last row
merge_r3_MODEL = merge_pipeline
merge_r3_SET = REVIEW_CASE=3
merge_r3_EXPECT = port loads rd_out in a cycle after no read
slot_r4_MODEL = slot_protocol
slot_r4_SET = TEXTURE_RESET_WITH_CORE=false
slot_r4_EXPECT = outstanding sub-request has a live tag
slot_r5_MODEL = slot_protocol
slot_r5_SET = LIVE_TAGS=false
slot_r5_EXPECT = return for a tag with no context

.NOTPARALLEL:
.PHONY: all counterexamples $(PASS) $(FAIL)

all: $(PASS)

counterexamples: $(FAIL)

# the verifier of a run that is cut off by the time limit prints no verdict, so it fails
define verify
	mkdir -p $(OUT)
	cp $($@_MODEL).m $(OUT)/$@.m
	for setting in $($@_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $(OUT)/$@.m; \
	  grep -q "^  $$name : $$value;" $(OUT)/$@.m || exit 1; \
	done
	$(RUMUR) --threads $(THREADS) --colour off --output $(OUT)/$@.c $(OUT)/$@.m
	$(CC) -O2 -mcx16 -o $(OUT)/$@ $(OUT)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(OUT)/$@ > $(OUT)/$@.log 2>&1; echo "verifier exit $$?" >> $(OUT)/$@.log
	grep -E "states, .* rules fired" $(OUT)/$@.log | sed "s/^[[:space:]]*/$@: /"
endef

$(PASS):
	$(verify)
	grep -q "No error found" $(OUT)/$@.log
	grep -q "verifier exit 0" $(OUT)/$@.log

$(FAIL):
	$(verify)
	grep -q "1 error(s) found" $(OUT)/$@.log
	grep -q "$($@_EXPECT)" $(OUT)/$@.log
