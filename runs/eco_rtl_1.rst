Late change on the RTL
======================

The late change was written as ``eco/late_change.patch`` against the frozen
RTL and applied by ``make eco-rtl`` to ``build/eco_rtl/rtl``. The patch
registers ``slot_free_valid`` and ``slot_free_id`` from the drain's
selection in ``drain_control``, removes the base revision's slot-free
sequencing there (``holds_last``, ``written``, ``free_slot``), and adds a
simulation assertion to ``slot_merge`` that no SRAM write reaches a row of
the drained slot before every port has taken it. The stall itself is not
built, because the merge block already stops every beat that it would
stop (*Specification*, section Late change). The patch has 25 added and
25 removed lines in two files.

Commands
--------

.. code-block:: none

   make eco-rtl
   signoff run signoff/swizzler_partition_eco.toml --only lock,design,bench -j 3 --out <folder>/partition
   signoff run signoff/swizzler_eco.toml --only lock,design,bench -j 3 --out <folder>/top
   make -C protocol merge_late slot_late OUT=<folder> THREADS=2

The target was seen to fail on a copy of the patch with one removed line
changed (``Hunk #1 FAILED at 91``), and on a copy whose first hunk header
was moved by three lines (``Hunk #1 succeeded at 91 (offset 3 lines)``),
which it also rejects. Touching ``rtl/`` or the patch without changing
their content does not make the copy again, and a changed patch does.

Testbench
---------

``lock`` and ``design`` pass at both levels. The bench fails at both
levels with the same lines, eight runs of twelve:

.. code-block:: none

   ERROR workload cycle 170: partition 0 takes a gather with all 12 slots busy
   ERROR exhaustion cycle 1136: partition 3 takes a gather with all 12 slots busy
   ERROR exhaustion cycle 1136: a gather enters partition 3 before any of its slots drained

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Result
     - First failing check
   * - ``test=workload``
     - fail, 10 errors
     - a gather with all 12 slots busy (cycle 170)
   * - ``test=latency``
     - pass
     - ``return_to_write_cycles`` 11
   * - ``test=formats``
     - fail, 7 errors
     - a gather with all 12 slots busy (cycle 283)
   * - ``test=merge``
     - pass
     -
   * - ``test=grants``
     - fail, 3 errors
     - a gather with all 12 slots busy (cycle 225)
   * - ``test=core_reset``
     - fail, 10 errors
     - a gather with all 12 slots busy (cycle 203)
   * - ``test=apb_reset``
     - fail, 8 errors
     - a gather with all 12 slots busy (cycle 499)
   * - ``test=dead_tag``
     - pass
     -
   * - ``test=exhaustion``
     - fail, 9 errors
     - a gather with all 12 slots busy (cycle 1136), and a gather enters
       partition 3 before any of its slots drained
   * - ``test=apb``
     - pass
     -
   * - ``test=random +seed=1``
     - fail, 10 errors
     - a gather with all 12 slots busy (cycle 242)
   * - ``test=random +seed=2``
     - fail, 10 errors
     - a gather with all 12 slots busy (cycle 199)

Both checks that fail count a gather as holding its slot until its last
row has been written on every port, which is the base revision's rule.
The next stepping frees the slot when its drain starts, so the top takes
a new gather into the slot while the old one drains. The failures are the
testbench holding the base rule, not a fault of the patched RTL. The runs
that reach ten errors stop there, so their later checks did not run on
the repository's testbench. The testbench is not changed here.

On a copy of the testbench outside the repository with only these two
checks switched off, all twelve runs pass on the patched RTL, with
``beats_per_cycle`` 1.0000, ``single_partition_beats_per_cycle`` 0.7273
and ``return_to_write_cycles`` 11, and the assertion in ``slot_merge``
never fires. On a copy of the patched RTL whose merge block covers only
the selection cycle, the assertion stops ``test=merge``:

.. code-block:: none

   %Error: slot_merge.v:157: Assertion failed in
   swizzler_tb.dut.u_partition_0.u_slot_merge.gen_drained_check[3]:
   slot SRAM 3 written at slot 1 row 1 before the drain has taken that row

Protocol models
---------------

Both models gained the check of the late change (*Protocol models*).

================ ====== ========= ====
Target           Result    States Time
================ ====== ========= ====
``merge_late``   pass     475,898 12 s
``slot_late``    pass   2,956,617 98 s
================ ====== ========= ====

The state counts are the same as in the run before the checks were added.
The copies on which each check was seen to fail are given in *Protocol
models*. The other configurations were not run again.

Size
----

``drain_control`` alone was synthesized with Yosys and ABC onto the RVT
cells at the typical corner, before and after the patch:

============================ ====== =====
``drain_control``            before after
============================ ====== =====
cells                        385    340
flops                        93     81
============================ ====== =====

``slot_merge`` is unchanged under synthesis, since its only addition is
the assertion. The figures are an estimate outside the flow's settings.

Not checked
-----------

Coverage, mutants, gate-level simulation and every layout check were not
run on the patched RTL. The counterexample configurations of the protocol
models were not run with the new checks. By reasoning, the new check in
the pipeline model cannot fire in them, because none reallocates a slot
before its drain ends.
