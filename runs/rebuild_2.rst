Both levels rebuilt with pinned threads and the grant hold margin
=================================================================

The build folder was empty again, so both levels ran from the committed
files on a machine about three times slower than that of ``rebuild_1``
(Xeon at 2.0 GHz, 15 cores). The partition ran at commit 8df8436, whose
flow pins the thread counts (partition four, its routes eight; top eight,
its detailed route ten) in the Makefile and in every stage's stamp, and
sets the partition's grant hold margin to 20 ps (specification, Port
budgets).

.. code-block:: none

   make partition-droute
   make partition-handoff partition-picture
   make signoff-partition PARTITION_SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--record
   make top-gds top-picture top-sources

================= ============ ============
Stage             Partition    Top
================= ============ ============
synthesis         78 s         40 s
global placement  286 s        409 s
clock tree        1,475 s      162 s
global route      1,549 s      530 s
detailed route    5,346 s      4,985 s
eco               504 s        230 s
================= ============ ============

Partition: ``partition_eco_5`` and ``partition_signoff_7``
---------------------------------------------------------

The ECO put one RVT buffer in front of ``u_drain_control.written[2]``, the
only grant endpoint short of 20 ps at FF, and routed seven nets again with
no violation. Its own timing reads exactly the figures of the trial
``partition_eco_4`` on the earlier machine:

============================ ========== ========== ==========
Figure                       SS         TT         FF
============================ ========== ========== ==========
worst setup slack            +5.34 ps   +107.46 ps +154.87 ps
worst hold slack             +16.49 ps  +7.21 ps   +0.24 ps
============================ ========== ========== ==========

The whole sign-off ran on its final database and GDS with three jobs and
``--record``: SIGNOFF PASS with 28 checks passed, the ``die_area_um2``
goal of the new lock among them (20,546 um2 against 20,550). Setup
+5.3 ps at SS, hold +0.2 ps at FF, port skew 41.5 ps against 44.65 ps,
clock slew 36.3 ps against 60 ps, IR drop 0.44% on VDD and 0.34% on VSS,
power 35.3 mW, drc, lvs, equiv, routing, gate-level simulation and
mutants pass (4,282 s in all).

Repeatable builds
-----------------

Stages were run again from the main build's own input databases, in a
scratch folder, and their databases compared as DEF (checksums):

============================== ============= ===============================
Stage                          Threads       Result
============================== ============= ===============================
partition global placement     4, 4 and 6    identical
partition clock tree           4 and 6       identical
partition global route         4 and 6       identical
top global placement           8 and 8       identical
top detailed placement         8 and 8       identical
top clock tree                 8, 8 and 8    three different databases
top clock tree, no mirroring   8 and 8       identical
============================== ============= ===============================

The three runs of the top's clock tree stage differ only in the
orientation of one or two cells that sit in a tie for
``optimize_mirroring`` (for example ``hold5933`` and
``u_return_intake.g_entry[4].stored[244]`` at N against FN, or
``_13934_``). Their hold buffer counts and slacks are equal (2,494 hold
buffers, setup +9.41 ps and hold -7.43 ps on the estimate), but global and
detailed routing start from different placements, and the top's end
figures then move by several picoseconds, as between ``top_eco_1`` and
``rebuild_1``. Commit 81bf314 leaves ``optimize_mirroring`` out of the
top's detailed placement and clock tree stages. The partition's stages
keep it: three runs gave identical databases there, and its ECO repeated
the earlier machine's figures to the hundredth of a picosecond. The
detailed route was not run twice at either level, so its repeatability
rests on the end figures above.

The top's synthesis repeated too: Yosys counts 12,910 cells, which
sign-off counts as 12,904 (without the two context SRAMs and four
partitions), as in ``top_signoff_6``.

Top: ``top_route_8`` and ``top_checks_1``
-----------------------------------------

The top was built on the partition's new views at 8df8436, with
``optimize_mirroring`` still in its stages. Its tree stage put in 2,494
hold buffers (1,537 in ``top_route_7``), and its detailed route ended with
no violation after eight passes. The ECO swapped one register for hold at
FF and the cells of the paths under 5 ps at SS to SLVT; no endpoint was
left short of the 3 ps margin at FF, so the new delay-cell step added
nothing and its routing was not exercised. Sign-off's electrical item
then found one pin over the slew limit at SS
(``u_return_router.g_partition[3].u_spine.beat_mask[26]``, 320.4 ps
against 320 ps), so a412f4c added a slew step to the ECO, which put the
pin's driver ``place3700`` in SLVT. The ECO, final, GDS and picture
stages were run again on the same detailed route; make was told to keep
the earlier stages (``-o``), since the stamps of the detailed placement
and tree stages had changed with 81bf314.

============================ ========== ========== ==========
Figure (ECO's own timing)    SS         TT         FF
============================ ========== ========== ==========
setup before the ECO         -52.74 ps
worst setup slack            +15.23 ps  +122.97 ps +174.19 ps
worst hold slack             +8.06 ps   +10.03 ps  +5.64 ps
============================ ========== ========== ==========

.. code-block:: none

   signoff run signoff/swizzler.toml --only slack,electrical -j 6 --out build/signoff/top-slack

``slack`` passes its 42 items: setup +15.2 ps at SS and hold +5.6 ps at
FF, with the ``rf_grant_bank`` stubs no longer among the worst. The
pending row for the top's hold was removed, since the item failed on it
with nothing left under it. ``electrical`` passes 12 of 13 items; the
thirteenth is the port_buffers tool row, unchanged under signoff 1.6d.
The rest of the top's sign-off (drc alone took an hour in
``top_signoff_6``) was not run.

Hold buffers of the top
-----------------------

``checks/hold_buffers.tcl`` on the final database (each hold buffer
followed through the logic to the pins it feeds):

========================================== ======
Endpoints                                  Count
========================================== ======
``u_return_intake`` scan inputs            1,808
``u_return_intake`` data inputs            537
``u_issue_intake`` data inputs             355
``u_request_splitter`` data inputs         147
``u_return_router`` data inputs            139
spine scan inputs (four partitions)        128
context SRAM pins                          71
the rest                                   about 150
========================================== ======

Of 2,551 hold buffers, 1,808 delay scan hops inside the return intake.
That group dominates, and its likely cause is chain order across clock
branches of different latency. It was not fixed in this run.

Flat timing: ``checks_6``
-------------------------

On the final databases of ``partition_eco_5`` and ``top_route_8``
(before the slew step), ``make flat-timing FLAT_THREADS=3``:

================ ============ ============ ============
Corner, mode     setup        hold         unannotated
================ ============ ============ ============
SS, func         +4.1 ps      +8.1 ps      0
SS, shift        met          +21.8 ps     0
FF, func         +163.9 ps    +0.8 ps      0
FF, shift        met          +5.9 ps      0
================ ============ ============ ============

PASS flat-timing. Its bad case for annotation, ``make
flat-timing-unannotated-bad``, drops the return intake's nets from the
top's SPEF and fails as it must::

   FAIL flat-timing: parasitics missing: 665 loaded drivers without parasitics and 0 partly without at SS func, ...

The flat sessions list 48 pins over the 320 ps slew limit inside the
partitions (25 in partition 3, 10, 8 and 5 in partitions 0, 2 and 1),
worst ``u_partition_3/hold10982/A`` at 2,256 ps at SS. Traced by hand for
that pin: ``hold10982`` is the partition's first cell on ``scan_in[7]``,
and in the top that pin hangs on ``net4721``, which the top's input buffer
``input4723`` (BUFx4 at the ``scan_in[31]`` port) drives across the die
to partition 3. The same cell reads 909 ps in partition 2, nearer the
port. The partition's view gives its inputs no slew limit, so neither the
top's repair nor its sign-off sees the wire, and the partition's own
sign-off drives the pin with a BUFx4 at its edge. The slew is real, on
scan inputs that only the shift mode uses, and it is not fixed. The other
47 pins were not traced one by one.

Other checks: ``checks_6``
--------------------------

.. code-block:: none

   make xcheck scan-sim targets floorplan-top port-stubs

On the same build: ``xcheck`` passes, the partition's scan shift
simulation passes, ``targets`` passes (SLVT 7.0% of the partition's cells
and 1.2% of the top's, channels 10.08 um, no overflow between slot SRAMs,
boundary skew -13.4 ps against 30 ps), ``floorplan-top`` meets 29 of 29
targets and ``port-stubs`` passes 4,416 of 4,416 ports; ``make
top-sources`` passed in the build. The floorplan check read the top's
detailed placement database, which a make run had already rebuilt
without ``optimize_mirroring`` before it was stopped; its targets do not
depend on cell orientation. The top's scan shift simulation then
passed as well: 40 chains shifted, longest 655 flops, 911 cycles, 0
failures.

CI
--

``.ci/run`` ran once on a clean clone of 81bf314, with an empty HOME,
while the top's detailed route, the partition's sign-off and three other
jobs shared the machine: ``ci: 11 passed, 0 failed`` in 2,827 s
(bench-top alone 2,094 s). The machine was loaded past its 15 cores, so
the figure does not measure CI against its 20-minute aim; CI's own run
after landing gives that.

Not run
-------

The top's whole sign-off, a second build of the top at the final
commit, and the bad cases of the earlier checks (``checks_3`` saw them
fail) were not run in this record.
