BUILD ?= build

BENCH_CASES_OUT = $(BUILD)/checks/bench-bad
bench_case = checks/expect_fail.sh bench

.PHONY: bench-bad bench-bad-port-ahead bench-bad-s3 bench-bad-s5 bench-bad-inspect-race \
	bench-bad-scan-reset bench-bad-stale-return bench-bad-stale-return-error

bench-bad: bench-bad-port-ahead bench-bad-s3 bench-bad-s5 bench-bad-inspect-race bench-bad-scan-reset \
	bench-bad-stale-return bench-bad-stale-return-error

# A port that is granted while another is not writes its row and stays empty for a cycle, so
# port 0 of the port-runs-ahead case holds row 1 after its second grant.
bench-bad-port-ahead:
	@EXPECT="port runs ahead: port 0 granted twice" $(bench_case) $(BENCH_CASES_OUT)/port-ahead.log \
	  checks/bench_case.sh $(BENCH_CASES_OUT)/port-ahead grants \
	  rtl/partition/drain_control.v=tests/cases/drain_control_load_on_all_grants.sed

# the tags of gathers with no active lane stay live
bench-bad-s3:
	@EXPECT="S3: S3: STATUS reads" $(bench_case) $(BENCH_CASES_OUT)/s3.log \
	  checks/bench_case.sh $(BENCH_CASES_OUT)/s3 merge \
	  rtl/top/return_router.v=tests/cases/return_router_empty_last_kept.sed

# the second gather to register 40 drains the first one's slot again
bench-bad-s5:
	@EXPECT="S5: port 3.0 shows register 40" $(bench_case) $(BENCH_CASES_OUT)/s5.log \
	  checks/bench_case.sh $(BENCH_CASES_OUT)/s5 merge \
	  rtl/partition/drain_control.v=tests/cases/drain_control_copy_on_new_register.sed

# an INSPECT_LO read that meets an allocation of its tag returns the SRAM's undefined data
bench-bad-inspect-race:
	@EXPECT="inspect race: INSPECT_LO of tag 0 reads" $(bench_case) $(BENCH_CASES_OUT)/inspect-race.log \
	  checks/bench_case.sh $(BENCH_CASES_OUT)/inspect-race apb \
	  rtl/top/core_registers.v=tests/cases/core_registers_no_reread.sed

bench-bad-scan-reset:
	@EXPECT="scan_mode reset: issue_ready is low" $(bench_case) $(BENCH_CASES_OUT)/scan-reset.log \
	  checks/bench_case.sh $(BENCH_CASES_OUT)/scan-reset core_reset \
	  rtl/common/reset_synchronizer.v=tests/cases/reset_synchronizer_no_scan_bypass.sed

# A return for a tag that was live before the core reset finds the tag still live and is routed
# with its old context, which completes and drains a slot that no gather holds.
bench-bad-stale-return:
	@EXPECT="stale return: port" $(bench_case) $(BENCH_CASES_OUT)/stale-return.log \
	  checks/bench_case.sh $(BENCH_CASES_OUT)/stale-return core_reset \
	  rtl/top/return_router.v=tests/cases/return_router_live_kept_in_reset.sed

# The live tags kept through the reset stop the run before DEAD_TAG is read, so DEAD_TAG
# has a case of its own. The return after the reset is the run's only dropped beat.
bench-bad-stale-return-error:
	@EXPECT="stale return: register 0x00c reads 0x00000000, expected 0x00000001" $(bench_case) \
	  $(BENCH_CASES_OUT)/stale-return-error.log \
	  checks/bench_case.sh $(BENCH_CASES_OUT)/stale-return-error core_reset \
	  rtl/top/core_registers.v=tests/cases/core_registers_dead_event_lost.sed

# Survivors 8, 99, 101 and 103 of the partition's mutant check each take the reset out of one
# clock gate's enable. No port shows the difference, but the gate watch of the four-state
# reset simulation must.
XCHECK_MUTANTS_OUT = $(BUILD)/checks/xcheck-mutants

.PHONY: xcheck-gate-mutants
xcheck-gate-mutants:
	@EXPECT="u_slot_merge.u_stage_gate gave 0" checks/expect_fail.sh xcheck $(XCHECK_MUTANTS_OUT)/stage_gate.log \
	  checks/xcheck.sh $(XCHECK_MUTANTS_OUT)/stage_gate rtl/partition/slot_merge.v=tests/cases/slot_merge_stage_gate_no_reset.sed
	@EXPECT="u_texel_unpack.u_beat_gate gave 0" checks/expect_fail.sh xcheck $(XCHECK_MUTANTS_OUT)/beat_gate.log \
	  checks/xcheck.sh $(XCHECK_MUTANTS_OUT)/beat_gate rtl/partition/texel_unpack.v=tests/cases/texel_unpack_beat_gate_no_reset.sed
	@EXPECT="gen_entry[4].u_gate gave 0" checks/expect_fail.sh xcheck $(XCHECK_MUTANTS_OUT)/entry_gate.log \
	  checks/xcheck.sh $(XCHECK_MUTANTS_OUT)/entry_gate rtl/partition/beat_intake.v=tests/cases/beat_intake_entry_gate_no_reset.sed
	@EXPECT="gen_slot[11].u_gate gave 0" checks/expect_fail.sh xcheck $(XCHECK_MUTANTS_OUT)/context_gate.log \
	  checks/xcheck.sh $(XCHECK_MUTANTS_OUT)/context_gate rtl/partition/slot_context.v=tests/cases/slot_context_gate_no_reset.sed

# Cases of the late change, run with its copies of the RTL and the testbench from make eco-rtl eco-tb.
ECO_BENCH_CASE = RTL_DIR=$(ECO_RTL_OUT)/rtl TB_DIR=$(ECO_RTL_OUT)/tb $(bench_case)

.PHONY: bench-bad-late bench-bad-late-reuse bench-bad-late-free-twice bench-bad-late-idle bench-bad-late-frozen

bench-bad-late: bench-bad-late-reuse bench-bad-late-free-twice bench-bad-late-idle bench-bad-late-frozen

# Beats of the gather that took the slot are written into the rows that the held drain has not taken.
bench-bad-late-reuse: eco-rtl eco-tb
	@EXPECT="late reuse: port 1.0 register" $(ECO_BENCH_CASE) $(BENCH_CASES_OUT)/late-reuse.log \
	  checks/bench_case.sh $(BENCH_CASES_OUT)/late-reuse late_reuse \
	  $(ECO_RTL_OUT)/rtl/partition/slot_merge.v=tests/cases/slot_merge_hold_selection_only.sed

# The second pulse, at the release, frees the slot that the gather taken at the selection holds.
bench-bad-late-free-twice: eco-rtl eco-tb
	@EXPECT="late reuse: partition 1 takes a gather with all 12 slots busy" $(ECO_BENCH_CASE) \
	  $(BENCH_CASES_OUT)/late-free-twice.log \
	  checks/bench_case.sh $(BENCH_CASES_OUT)/late-free-twice late_reuse \
	  $(ECO_RTL_OUT)/rtl/partition/drain_control.v=tests/cases/drain_control_free_at_release_too.sed

bench-bad-late-idle: eco-rtl eco-tb
	@EXPECT="R3: STATUS reads 0x00000002 with gathers still waiting" $(ECO_BENCH_CASE) \
	  $(BENCH_CASES_OUT)/late-idle.log \
	  checks/bench_case.sh $(BENCH_CASES_OUT)/late-idle grants \
	  $(ECO_RTL_OUT)/rtl/top/swizzler.v=tests/cases/swizzler_idle_without_tags.sed

# The frozen RTL frees a slot only after its last row is written, so the gather that waits for it
# is not taken while the drain waits for grants.
bench-bad-late-frozen: eco-tb
	@EXPECT="late reuse: the waiting gather is not taken" RTL_DIR=rtl TB_DIR=$(ECO_RTL_OUT)/tb $(bench_case) \
	  $(BENCH_CASES_OUT)/late-frozen.log \
	  checks/bench_case.sh $(BENCH_CASES_OUT)/late-frozen late_reuse
