Testbench of the late change
============================

The next stepping frees a slot when its drain is selected, and the top may
allocate the slot again while it still drains. The frozen testbench holds
a gather's slot until its last row has been written, so 8 of its 12 runs
failed on the patched RTL (``eco_rtl_1``). The testbench of the next
stepping is kept as ``eco/late_change_tb.patch``, which ``make eco-tb``
applies to a copy of the testbench in ``build/eco_rtl/tb`` in the same way
as ``make eco-rtl`` applies the RTL patch. The target rebuilds the copy
when the checksums of ``tb/`` or the patch change, and fails on a hunk
that needs fuzz or an offset. It was seen to fail on a copy of the patch
with one removed line changed (``Hunk #1 FAILED at 693``) and on a copy
whose first hunk of ``tests.svh`` was moved by three lines (``offset -3
lines``). ``tb/`` stays the testbench of the frozen revision, and the
reference model is unchanged, because it holds no slot state.

Both sign-off configurations of the late change read the copy. Sign-off
allows at most twelve bench runs, and the frozen bench already has twelve,
so each new case runs after one of the existing tests, selected by its own
plusarg (``+late=NAME``). The same case runs alone as ``+test=late_NAME``.

Commands
--------

.. code-block:: none

   make eco-rtl eco-tb
   signoff run signoff/swizzler_partition_eco.toml --only lock,design,bench -j 3 --out <folder>/partition
   signoff run signoff/swizzler_eco.toml --only lock,design,bench -j 3 --out <folder>/top
   signoff run signoff/swizzler_partition_eco.toml --only coverage -j 3 --out <folder>/partition_coverage
   signoff run signoff/swizzler_eco.toml --only coverage -j 3 --out <folder>/top_coverage
   signoff run signoff/swizzler_partition_eco.toml --only mutants -j 3 --out <folder>/partition_mutants
   signoff run signoff/swizzler_eco.toml --only mutants -j 3 --out <folder>/top_mutants
   make bench-bad-late BUILD=<folder>
   signoff run signoff/swizzler.toml --only lock,design,bench -j 3 --out <folder>/base_top
   signoff run signoff/swizzler_partition.toml --only lock,design,bench -j 3 --out <folder>/base_partition

Slot rule
---------

A gather holds its slot from its first sub-request until its drain is
selected. The ports do not show the selection, so the testbench bounds it
from what they show, with the cycles of *Specification*, sections Latency
and Merge and drain:

- A drain is selected 8 cycles after the beat that completes its gather at
  the earliest.
- A drain is selected one cycle after the drain before it has released
  the SRAMs at the earliest. The release is the cycle before the last port
  shows row 3 of that drain.
- The sub-request that takes the freed slot transfers 3 cycles after the
  selection at the earliest: the slot-free pulse, the allocation, and the
  registered ``tex_req_valid``.

At each first sub-request, every gather of the partition whose drain
released the SRAMs 4 or more cycles before counts as free, and at most one
other gather counts as free if its completing beat was accepted 11 or more
cycles before. The request fails when 12 gathers still hold slots. The
patched RTL sends the waiting gather 12 cycles after the completing beat,
one cycle later than the bound. In test ``grants``, case R3 expects
STATUS to read 0 only while a gather that was open before the read still
waits for beats, because IDLE can read 1 from the start of the last drain.
Test ``exhaustion`` no longer requires a drain to finish before partition 3
takes another gather.

Directed cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Case
     - Run
     - Outcome checked
   * - late reuse
     - ``test=grants +late=reuse``
     - With all 12 slots of partition 1 held, the drain of the first
       gather to complete is stopped on row 1 by withheld grants. The
       waiting gather must be taken within 40 cycles of the ports reaching
       row 1, not sooner than 11 cycles after the completing beat, and no
       second gather may follow.
       Its 24 beats, half of them split, are sent while the drain waits
       200 cycles, and the ports must not move. When the grants return,
       every row of the held gather must carry its own data, and the new
       gather must follow it on every port. In a second step two gathers
       complete back to back, and a gather waiting for the slot of the
       second, whose drain is not yet selected, must not be taken.
   * - late reset
     - ``test=core_reset +late=reset``
     - A core reset, with random returns and grants while it lasts, in
       the state of late reuse in partition 2. Then nine resets in
       partition 0 with every grant high, asserted 5 to 13 cycles after
       the completing beat, so that they meet the selection, the pulse,
       the allocation and the first rows. After each, the outputs are
       quiet in reset, eight credits return, no write from before the
       reset appears, STATUS reads 0x2, no tag is live, and with no beat
       returned exactly 12 gathers enter the partition.
   * - late first access
     - ``test=exhaustion +late=first_access``
     - The same reset in partition 3, with an instruction for partition 3
       on ``issue_`` as ``rst_n`` rises. It must be taken within 8
       cycles, and with it 12 gathers and no more enter the partition.
       Every gather is then checked on its writes.

Results
-------

.. code-block:: none

   swizzler_partition_eco  PASS  bench        15 of 15 items passed, 565 s
   swizzler_eco            PASS  bench        16 of 16 items passed, 569 s
   figures: bench_beats_per_cycle=1 bench_single_partition_beats_per_cycle=0.7273 bench_return_to_write_cycles=11

The figures are the same at both levels. In each of the three late
cases the patched RTL sends the gather that waits for a slot 12
cycles after the beat that completes the drained gather, and 18 of its
beats enter while the drain waits for grants. The instruction waiting as
``rst_n`` rises is taken 4 cycles later and sent after 6. The assertion
in ``slot_merge`` did not fire in any run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - ``eco_rtl_1``
     - this record, both levels
   * - ``test=workload``
     - fail, 10 errors
     - pass, ``beats_per_cycle`` 1.0000
   * - ``test=latency``
     - pass
     - pass, ``return_to_write_cycles`` 11
   * - ``test=formats``
     - fail, 7 errors
     - pass
   * - ``test=merge``
     - pass
     - pass
   * - ``test=grants``, with ``+late=reuse`` here
     - fail, 3 errors
     - pass
   * - ``test=core_reset``, with ``+late=reset`` here
     - fail, 10 errors
     - pass
   * - ``test=apb_reset``
     - fail, 8 errors
     - pass
   * - ``test=dead_tag``
     - pass
     - pass
   * - ``test=exhaustion``, with ``+late=first_access`` here
     - fail, 9 errors
     - pass
   * - ``test=apb``
     - pass
     - pass
   * - ``test=random +seed=1``
     - fail, 10 errors
     - pass
   * - ``test=random +seed=2``
     - fail, 10 errors
     - pass

The frozen configurations were run again on the unpatched tree, whose
testbench this work does not change:

.. code-block:: none

   swizzler            PASS  bench        16 of 16 items passed, 345 s
   swizzler_partition  PASS  bench        15 of 15 items passed, 318 s
   figures: bench_beats_per_cycle=1 bench_single_partition_beats_per_cycle=0.7273 bench_return_to_write_cycles=11

Coverage and mutants
--------------------

Both coverage checks pass with nothing left in ``coverage/uncovered.txt``.
Each level counts 9 lines and 5 branches fewer than the frozen RTL in
``mutants_2``, which agrees with the slot-free sequencing that the patch
removes from ``drain_control``.

============= ================== ================== ======
Configuration Lines              Branches           Time
============= ================== ================== ======
partition     225 of 225, 100%   108 of 108, 100%   623 s
top           530 of 530, 100%   242 of 242, 100%   604 s
============= ================== ================== ======

Both mutant checks pass, with the figures and survivors of
``bench_cases_1`` on the frozen RTL:

============= ================ ================== ==================
Configuration Draw             ``bench_cases_1``  this record
============= ================ ================== ==================
partition     all modules (30) 29 caught          29 caught (724 s)
partition     control (20)     17 caught          17 caught
top           all modules (30) 29 caught          29 caught (1080 s)
top           control (20)     19 caught          19 caught
============= ================ ================== ==================

The survivors, with paths given in the copy under ``build/eco_rtl``:

.. code-block:: none

   survivor 8 (all, partition): rtl/common/clock_gate.v:10: u_slot_merge.u_stage_gate.reset stuck at 0 in 'enable | reset'
   survivor 99 (control, partition): rtl/partition/texel_unpack.v:115: u_beat_intake.rst_n stuck at 1 in '~rst_n', in the logic of u_texel_unpack.u_beat_gate.reset
   survivor 101 (control, partition): rtl/partition/beat_intake.v:123: ... in the logic of u_beat_intake.gen_entry[4].u_gate.reset
   survivor 103 (control, partition): rtl/partition/slot_context.v:35: ... in the logic of u_slot_context.gen_slot[11].u_gate.reset
   survivor 20 (all, top): rtl/partition/slot_ram.v:10: u_partition_1.u_slot_merge.ram_enable[3] stuck at 1 at pin ce_in of u_partition_1.u_slot_ram_3.u_macro
   survivor 98 (control, top): rtl/top/core_registers.v:100: u_core_registers.read_start inverted as the condition of 'if (read_start) begin'

The four clock gate survivors are caught by the gate watch of the
four-state reset simulation (``make xcheck-gate-mutants``), which was run
on the frozen RTL only. The draw holds no mutant in the slot-free logic
that the patch changes. Faults of the slot-free logic are tried by the bad
copies below instead, which are not part of the mutant figures. Survivors
20 and 98 have no better test, for the reasons given in ``bench_cases_1``.

Bad copies
----------

``checks/bench_case.sh`` now takes other copies of the RTL and the
testbench from ``RTL_DIR`` and ``TB_DIR``, and ``make bench-bad-late``
runs four cases with the copies of the late change. Each target passes
only when the bench fails with the expected message.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Bad input
     - First failing line
   * - ``bench-bad-late-reuse``
     - ``slot_merge_hold_selection_only.sed``: the merge block covers the
       selection cycle alone, and the drained-row assertion is taken out
     - ``late reuse: port 1.0 register 112 row 2 lane 0: 0x9a794f1f,
       expected 0x4a2e0c0e``
   * - ``bench-bad-late-free-twice``
     - ``drain_control_free_at_release_too.sed``: the slot-free pulse
       comes at the selection and again at the release
     - ``late reuse: partition 1 takes a gather with all 12 slots busy``
   * - ``bench-bad-late-idle``
     - ``swizzler_idle_without_tags.sed``: IDLE leaves out the live tags,
       the slots and the return FIFO
     - ``R3: STATUS reads 0x00000002 with gathers still waiting for beats``
   * - ``bench-bad-late-frozen``
     - the unpatched RTL
     - ``late reuse: the waiting gather is not taken while the drain of
       the freed slot waits for grants``

With the merge block narrowed, the beats of the gather that took the slot
issue while the drain owns the SRAMs, and the merge's SRAM address is then
the drain's. They land in row 2 of the held gather, which the ports have
not taken, and the row is written to the register file with the new
gather's data as soon as the grants return. This is the bad copy of
``eco_rtl_1`` with its assertion removed, so that the failure is the
testbench's own. With the second pulse, the slot held by the gather taken
at the selection is handed out again at the release, and the slot check
stops the next gather. The same copy then fails the second step of late
reuse and the data checks, since two gathers share a slot. The unpatched
RTL frees the slot only after the drain, so late reuse fails in both of
its steps.

Not checked
-----------

The checks that late reset and late first access add (exactly 12 gathers
after the reset, and the first instruction taken within 8 cycles) have not
been seen to fail. No bad copy was made for them. The faults that they
look for, a slot bitmap or an issue intake that keeps its state through a
core reset, would keep it through the power-on reset that opens every run
as well, and the run would fail before the case. In a run outside the make
targets, late reset and late first access failed on the unpatched RTL only
in the part that they share with late reuse.

The three cases follow existing tests instead of being runs of their own,
because sign-off allows twelve runs. ``make bench-bad-late`` is not part
of ``make bench-bad`` or of the test command.

The slot bound has one cycle of slack against the patched RTL, because
*Interface* allows the allocation in the cycle after the pulse and the
splitter chooses its slot a cycle ahead. A copy that frees the slot one
cycle early would pass. While a drain waits behind another, the bound also
counts one complete gather as free from 11 cycles after its completing
beat, although its drain has not been selected. Only the second step of
late reuse checks that case exactly, and only with the first drain held
on row 1.

The bad copies run one test each on Verilator with the project's clock
gate model, as in ``bench_cases_1``. Gate-level simulation and the
protocol models were not run for this record.
