Both revisions built from an empty folder and signed off
========================================================

The build folder of the earlier machine was gone, so every result was
built again from an empty folder on a fresh clone of commit 18eed3e, with
the thread counts that the makefiles pin:

.. code-block:: none

   git clone ... clean && cd clean && ln -s <empty folder> build
   make -j4 signoff SIGNOFF_FLAGS=--record PARTITION_SIGNOFF_THREADS=4     (clean_build_1)

The clone lies outside the project's parent folder, so sign-off's lock
item was not applicable in these runs; the lock was compared by ``.ci/run``
on a clean clone of 18eed3e (below) and by the ``--release`` runs, which
ran in the project's own checkout.

Stages
------

The run began at 12:47 and the stages ran one after the other as make
ordered them, beside the sign-off runs and, for the first 12 minutes,
``.ci/run``:

================= ============ ============ ============== ============
Stage             Partition    Top          Late change    Revision B
                                            (partition)    (top)
================= ============ ============ ============== ============
synthesis         45 s         44 s         21 s           21 s
floorplan, grid   12 s         14 s         (frozen)       (frozen)
scan              18 s         37 s
global placement  125 s        181 s
detailed place    20 s         18 s
clock tree        628 s        82 s
global route      613 s        219 s
detailed route    1,947 s      1,817 s
eco               216 s        407 s        1,024 s        103 s
final and GDS     8 s          29 s         8 s            30 s
================= ============ ============ ============== ============

The partition's GDS was written at 13:48, the top's at 14:37. The
partition's sign-off ended at 14:20 (SIGNOFF PASS) and the top's at 15:13
(SIGNOFF OPEN, below).

The same figures as before
--------------------------

Every figure that the earlier machine's runs recorded came out again to
the last digit that sign-off writes:

========================= ================================================= =======================
Figure                    earlier run                                       ``clean_build_1``
========================= ================================================= =======================
partition setup, hold     +5.34, +0.236 ps (``partition_signoff_7``)        +5.34, +0.236 ps
partition cell area, wire 5,159.2 um2, 417,478 um                           5,159.2 um2, 417,478 um
top setup, hold at SS     +9.182, +0.364 ps (``top_signoff_9``)             +9.182, +0.364 ps
top hold at FF            +2.235 ps                                         +2.235 ps
top wire length, power    321,725 um, 168.6 mW                              321,725 um, 168.6 mW
top IR drop               1.668%                                            1.668%
late change setup, hold   +14.593, +0.776 ps (``partition_late_signoff_1``) +14.593, +0.776 ps
flat timing, base         +3.8 / +0.4 / +0.8 ps (``checks_9``)              +3.8 / +0.4 / +0.8 ps
flat timing, revision B   +13.1 / +0.4 / +0.8 ps (``checks_eco_2``)         +13.1 / +0.4 / +0.8 ps
========================= ================================================= =======================

The flat timing figures are setup at SS and hold at SS and FF in the
functional mode. The late change's ECO found the same two corner markers
on routed nets after its first route and routed them away in one round,
as in ``partition_late_eco_3``, and revision B's top needed no ECO, as in
``top_eco_b_3`` (the same table of slacks at every corner and mode).
The pictures that the build drew (``make partition-picture top-picture``)
are byte for byte the committed ones: the top's, drawn by ``top_eco_2``
(commit f90174b), and the partition's, committed at 81bf314. ``make -j3
handoff`` (``handoff_4``, 614 s) then built both revisions' views and
reports again, and the maps that ``make handoff-images`` copied are byte
for byte the committed maps of ``handoff_3``.

So the detailed routes of both levels, which had not been run twice
before, repeated across two machines at the pinned thread counts, as did
every stage before and after them. The databases themselves could not be
compared, since the earlier ones were lost with their machine; the
figures above, the wire lengths to the micron and the picture are what
was compared.

Faults of ``make signoff`` found by this run
--------------------------------------------

The late change's partition sign-off failed its design, bench, coverage,
mutants, gatesim, power and ir checks::

   error run: the design's bench: there is no file build/eco_rtl/tb/swizzler_tb.sv

The revision B sign-offs run the next stepping's testbench, which
``make eco-tb`` patches into ``build/eco_rtl/tb``, and no target of
``make signoff`` built it: earlier sign-offs of revision B had found the
copy left by the bench runs. Commit f6bbe94 makes both revision B
sign-off targets depend on ``eco-tb``. The copy was made with ``make
eco-tb`` in the clone, and the late change's sign-off ran again with
``make signoff-partition-eco SIGNOFF_FLAGS=--record`` at f6bbe94:
SIGNOFF PASS, 28 checks passed (setup +14.6 ps, hold +0.8 ps).

Revision B's top sign-off had started in the first run beside the base
top's, and its power and ir checks failed while the partition's run was
being repeated, since sign-off empties a run's folder first::

   error run: macro.report: there is no file build/signoff/swizzler_partition_eco/report.json

It was stopped, and run again (``top_eco_signoff_2``) once the partition's run had passed
(``signoff run signoff/swizzler_eco.toml -j 8 --record``, the command of
``make signoff-top-eco``). make signoff itself therefore ended with exit
status 2 after 10,081 s, on the statuses of those two runs; its own
checks at the end passed on both revisions.

Its second run ended in SIGNOFF OPEN, open on the port_buffers tool row
alone, with 28 checks passed, levels among them: setup +9.18 ps and hold
+0.36 ps at SS, as in ``top_eco_signoff_1``. So the four levels of this
build stand at SIGNOFF PASS (``swizzler_partition``,
``swizzler_partition_eco``) and SIGNOFF OPEN on the tool row
(``swizzler``, ``swizzler_eco``).

runs/signoff.csv, which these runs rewrote with ``--record``, differs
from the committed file in one figure: revision B's top power, 168.42 mW
against 27.56 mW from ``top_eco_signoff_1``, whose limits file named no
report of the late change's partition run. Why that run read the lower
power was not traced; 168.42 mW agrees with the base top's 168.63 mW.

Own checks
----------

``make checks`` and ``make checks-eco``, run by ``make signoff`` at the
end, passed every check on both revisions: the four-state reset
simulation, the scan shift simulation through every chain of both levels,
the floorplan targets (29 of 29), the rf_* stubs (4,416 of 4,416), the
targets (SLVT 7.0% and 6.9% in the partition, 1.1% in the top; boundary
skew -8.7 and -8.8 ps; channels 10.08 um) and flat timing:

================ ============ ============ ============ ============
Corner, mode     setup, base  hold, base   setup, B     hold, B
================ ============ ============ ============ ============
SS, func         +3.8 ps      +0.4 ps      +13.1 ps     +0.4 ps
SS, shift        +4,889.7 ps  +27.2 ps     +4,956.0 ps  +27.2 ps
FF, func         +145.7 ps    +0.8 ps      +145.6 ps    +0.8 ps
FF, shift        +5,286.0 ps  +7.4 ps      +5,320.4 ps  +7.4 ps
================ ============ ============ ============ ============

Every loaded net was annotated in each session.

CI
--

``.ci/run`` ran once on a clean clone of 18eed3e with an empty HOME and
a bare PATH, beside the first stages of this build: 11 steps passed, none
failed, in 713 s.

Release runs of the partitions
------------------------------

On the same build, from the project's own checkout (so that the lock was
compared), each with an ``--out`` of its own (``release_2``):

.. code-block:: none

   signoff run signoff/swizzler_partition.toml --release -j 4 --out .../release/swizzler_partition
   signoff run signoff/swizzler_partition_eco.toml --release -j 4 --out .../release/swizzler_partition_eco

Both ended in SIGNOFF PASS: 29 checks passed for ``swizzler_partition``
and 30 for ``swizzler_partition_eco``, lock among them.
