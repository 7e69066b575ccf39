Bad copies for the testbench's directed cases, and the surviving mutants
========================================================================

Six directed cases of the self-checking testbench had never been seen to
fail: the port that runs ahead, S3, S5, the inspect race, the
``scan_mode`` reset and the dropped return after a core reset. Each now
has a bad copy of the RTL in ``tests/cases/`` and a make target in
``flow/bench_cases.mk`` that passes only when the bench fails on that copy
in the expected case with the expected message. The mutants that survived
the last sign-off runs were followed up in the same work. The RTL is
unchanged, and the bench changed by one printed line.

Commands
--------

.. code-block:: none

   make bench-bad BUILD=<folder>
   make xcheck-gate-mutants BUILD=<folder>
   signoff run signoff/swizzler.toml --only lock,design,bench -j 3 --out <folder>/signoff/bench-swizzler
   signoff run signoff/swizzler_partition.toml --only lock,design,bench -j 3 --out <folder>/signoff/bench-swizzler_partition
   signoff run signoff/swizzler_partition.toml --only mutants -j 3 --out <folder>/signoff/mutants-partition
   signoff run signoff/swizzler.toml --only mutants -j 3 --out <folder>/signoff/mutants-top

How a bad copy is run
---------------------

``checks/bench_case.sh`` applies a sed script to a copy of one design
file, builds the testbench around the design with Verilator and runs one
of its tests from the repository's root (``+test=NAME +period_ns=0.893
+verilator+seed+1``). The build uses the sign-off bench's X options
(``--x-initial unique``, ``--x-assign unique``) and three jobs at ``-O0``,
which takes about 80 s for each copy. Verilator cannot read the kit's model
of ``ICGx1_ASAP7_75t_R``, so ``checks/clock_gate_cell.v`` stands in for it
with a latch that is open while the clock is low. The script labels each
``ERROR`` line with the case that was running (the last ``case`` line
before it), and ``checks/expect_fail.sh`` passes the target only when the
expected case and message are among them.

The script is not the sign-off bench. Its clock gate model is the
project's own, and it runs one test where sign-off runs twelve. As a
control, the unmodified RTL passed ``test=grants``, ``test=merge``,
``test=apb`` and ``test=core_reset`` through it, with the bench of this
record.

Bad copies
----------

The case names are those that the bench prints. The dropped return after
a core reset is the return for a tag that was live before the reset, sent
in each S2 step of ``test=core_reset`` (*Design review*, case R4). It had
no line of its own, so the bench now prints ``case stale return`` before
it. That line is the only change to the bench.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Case
     - Bad copy
     - Target
     - Failing line
   * - port runs ahead
     - ``drain_control_load_on_all_grants.sed``: a valid port loads the
       next row only when every port of the partition is granted
     - ``bench-bad-port-ahead``
     - ``ERROR grants cycle 4538: port 0 granted twice: expected it empty
       and ports 1 to 3 on row 0: port 2.0 valid 1 register 160 row 1``
   * - S3
     - ``return_router_empty_last_kept.sed``: a last beat with no active
       lane does not free its tag
     - ``bench-bad-s3``
     - ``ERROR merge cycle 1646: S3: STATUS reads 0x00000000, expected IDLE
       with no live tag and no busy slot``
   * - S5
     - ``drain_control_copy_on_new_register.sed``: the drain keeps its copy
       of the slot state when the next slot has the same register
     - ``bench-bad-s5``
     - ``ERROR merge cycle 1725: port 3.0 shows register 40 row 0 mask 0f,
       expected register 40 row 0 mask ff``
   * - inspect race
     - ``core_registers_no_reread.sed``: a core-domain read is not repeated
       when an allocation writes the inspected tag's payload
     - ``bench-bad-inspect-race``
     - ``ERROR apb cycle 5666: INSPECT_LO of tag 0 reads 0xd7af02e4, which
       no allocation of the tag around the access carries``
   * - scan_mode reset
     - ``reset_synchronizer_no_scan_bypass.sed``: the reset leaves through
       both synchronizer stages in ``scan_mode`` too
     - ``bench-bad-scan-reset``
     - ``ERROR core_reset cycle 4376: issue_ready is low at the first clk
       edge after rst_n rises in scan_mode``
   * - stale return
     - ``return_router_live_kept_in_reset.sed``: the core reset leaves the
       live tags as they were
     - ``bench-bad-stale-return``
     - ``ERROR core_reset cycle 2078: port 3.0 writes register 216 row 0,
       which no open gather of the partition owns``
   * - stale return
     - ``core_registers_dead_event_lost.sed``: a dropped beat never reaches
       DEAD_TAG
     - ``bench-bad-stale-return-error``
     - ``ERROR core_reset cycle 2251: register 0x00c reads 0x00000000,
       expected 0x00000001``

All seven targets pass, in 8 min 49 s together (``make bench-bad``):

.. code-block:: none

   PASS bench-bad: FAIL bench: port runs ahead: port 0 granted twice: expected it empty and ports 1 to 3 on row 0: ...
   PASS bench-bad: FAIL bench: S3: register 0x028 reads 0x000003e0, expected 0x00000000|S3: S3: STATUS reads 0x00000000, ...
   PASS bench-bad: FAIL bench: S5: port 3.0 shows register 40 row 0 mask 0f, expected register 40 row 0 mask ff|...
   PASS bench-bad: FAIL bench: inspect race: INSPECT_LO of tag 0 reads 0xd7af02e4, which no allocation of the tag ...
   PASS bench-bad: FAIL bench: scan_mode reset: issue_ready is low at the first clk edge after rst_n rises in scan_mode
   PASS bench-bad: FAIL bench: stale return: port 3.0 writes register 216 row 0, which no open gather of the partition owns|...
   PASS bench-bad: FAIL bench: stale return: register 0x00c reads 0x00000000, expected 0x00000001|...

The port-runs-ahead, S5, inspect race and ``scan_mode`` copies fail in
the expected case alone. The port-runs-ahead copy loses no data and passes
every other case of ``test=grants``, S1 and CE1 included, because an empty
port still loads without a grant. It only leaves a granted port empty for
one cycle while the others wait, which the case sees in its check after
the second grant. The S5 copy shows only when two drains in a row have one
register, which the issue model allows in S5 alone. The S3 copy fails the
LIVE_TAGS read of the S3 case first and its STATUS check next, and the
closing STATUS and LIVE_TAGS reads of the run fail as well, because the
tags stay live.

Keeping the live tags through the core reset is review case R4's failing
case. The stale return finds its tag live and is routed with its old
context, completes a slot of partition 3 that no gather holds, and that
slot drains. The scoreboard reports ten wrong writes in the same step and
stops the run, so the DEAD_TAG and ERROR_TAG reads after it are never
reached. They were seen to fail on the second copy, whose fault is not
particular to the reset. The stale return is the only dropped beat of
``test=core_reset``, so with that copy DEAD_TAG and ERROR_TAG read 0 in
both S2 steps and nothing else fails. The inspect race copy failed 4 of the 96 accesses. The
undefined read data of the context SRAM's model becomes one fixed value
under ``--x-assign unique`` with seed 1.

Mutants
-------

Both mutant checks pass, with the same survivors as the last sign-off
runs. Each check was run twice with the bench of this record, whose only
change is the printed line above, and both runs gave the same verdicts.

============= ================ ================== ============
Configuration Draw             ``mutants_2``      this record
============= ================ ================== ============
partition     all modules (30) 29 caught          29 caught
partition     control (20)     17 caught          17 caught
top           all modules (30) 29 caught          29 caught
top           control (20)     19 caught          19 caught
============= ================ ================== ============

.. code-block:: none

   survivor 8 (all): rtl/common/clock_gate.v:10: u_slot_merge.u_stage_gate.reset stuck at 0 in 'enable | reset'
   survivor 99 (control): rtl/partition/texel_unpack.v:115: u_beat_intake.rst_n stuck at 1 in '~rst_n', in the logic of u_texel_unpack.u_beat_gate.reset
   survivor 101 (control): rtl/partition/beat_intake.v:123: ... in the logic of u_beat_intake.gen_entry[4].u_gate.reset
   survivor 103 (control): rtl/partition/slot_context.v:35: ... in the logic of u_slot_context.gen_slot[11].u_gate.reset
   survivor 20 (all): rtl/partition/slot_ram.v:10: u_partition_1.u_slot_merge.ram_enable[3] stuck at 1 at pin ce_in of u_partition_1.u_slot_ram_3.u_macro
   survivor 98 (control): rtl/top/core_registers.v:100: u_core_registers.read_start inverted as the condition of 'if (read_start) begin'

Clock gates without the reset
-----------------------------

Survivors 8, 99, 101 and 103 each take the reset out of one clock gate's
enable (the write stage of ``slot_merge``, the output stage of
``texel_unpack``, entry 4 of the beat queue and the context of slot 11).
The registers behind these gates have no reset, and after a reset each
of them is loaded again before it is next read: the two stages at the
edge that sets their valid bit, the queue entry by the push that precedes
its turn at the head, and the slot context by the first beat for the slot,
which enters the partition before any last beat can complete it. No port
shows the difference. That is reasoning, not a proof.

The four-state reset simulation watches every clock gate during reset,
and it catches each of the four. ``make xcheck-gate-mutants`` applies each
change to a copy and passes only when the gate watch names that gate:

.. code-block:: none

   FAIL xcheck: gate u_partition_0.u_slot_merge.u_stage_gate gave 0 of 11 clock edges in reset
   FAIL xcheck: gate u_partition_0.u_texel_unpack.u_beat_gate gave 0 of 11 clock edges in reset
   FAIL xcheck: gate u_partition_0.u_beat_intake.gen_entry[4].u_gate gave 0 of 11 clock edges in reset
   FAIL xcheck: gate u_partition_0.u_slot_context.gen_slot[11].u_gate gave 0 of 11 clock edges in reset

The mutant check counts the benches only, so the four stay survivors
there.

Slot SRAM enable stuck at 1
---------------------------

Survivor 20 holds ``ce_in`` high on the texel 3 SRAM of partition 1, so
every idle cycle becomes a read. *Specification*, section Merge and drain,
states ``ce_in`` only for the drain, which holds it high while it owns the
SRAMs. It does not say that ``ce_in`` is low in a cycle in which nothing
reads or writes the SRAM, so no assertion was added. The rule that the
mutant breaks would need a sentence such as: "Outside a drain's
ownership, the merge holds an SRAM's ``ce_in`` high only in a cycle in
which it reads or writes that SRAM." Even with that sentence, the bench
cannot check the SRAM's pins, because sign-off does not let a bench reach
inside the design (``dut.`` or ``bind``), and the mutant check reads the
RTL without its assertions. At the ports the mutant changes only
``rf_wr_data`` while ``rf_wr_valid`` is low after a core reset, since the
output registers load in reset from a stored row where the model gives X.
*Interface*, section Register-file write ports, defines the data only for
transfers.

INSPECT tag capture inverted
----------------------------

Survivor 98 loads ``select`` and ``tag`` in ``core_registers`` in every
cycle except the one in which a read starts. They are used only after the
start, in the read and data phases and in any repeated read. In those
cycles the mutant holds the values of ``read_select`` and ``inspect_tag``
from the cycle before the start and then follows them. ``read_select``
changes only in the setup phase of a core-domain read, at least one
``pclk`` cycle before the request rises and two ``clk`` cycles more before
the core domain sees it, and ``inspect_tag`` changes only at the end of a
write or in an APB reset. The bus is held for the whole read, so neither
changes while the values are in use, unless the APB domain is reset during
the read. That reset drops the request, and the value that the core domain
then computes is never returned, because the next read waits until the
acknowledge has fallen, starts again in the core domain and returns its
own value. So under the APB protocol no port can tell the mutant apart.
This is reasoning, not a proof, and no proof of equivalence was run.

Results
-------

The unmodified RTL passes all twelve runs at both levels with the bench
of this record, with the figures of ``bench_1``. The core reset run now
prints ``case stale return`` twice. ``make xcheck`` passes on the
unmodified RTL.

.. code-block:: none

   swizzler            PASS  bench        16 of 16 items passed, 330 s
   swizzler_partition  PASS  bench        15 of 15 items passed, 353 s
   figures: bench_beats_per_cycle=1 bench_single_partition_beats_per_cycle=0.7273 bench_return_to_write_cycles=11

Not checked
-----------

Survivors 20 and 98 have no better test, and the four clock gate mutants
are caught only outside the mutant check. The bad-copy targets are not
part of ``make test``, and each builds its own copy of the bench, so the
seven take about nine minutes together. They run one test each, on
Verilator with the project's own clock gate model, and were not run on a
netlist. The S3 copy was run on ``test=merge`` only, not on the S3 gathers
of ``test=exhaustion``. Coverage and gate-level simulation were not run
for this record.
