Both revisions built from an empty folder at the final design commit
====================================================================

``eco_margin_1`` had run the tops again only from their ECO stage on, on a
copy of ``clean_build_2``'s folder, so no ``make signoff`` had yet run end
to end at the commit whose tops the README reports. This run does that,
on a machine that held no earlier build folder.

Build
-----

A fresh clone of 5a55e24 beside the project's checkout, so that sign-off's
lock item compared the lock, with its build folder an empty folder on the
local disk:

.. code-block:: none

   git clone ... && ln -s <empty folder> build
   make -j4 signoff SIGNOFF_FLAGS=--record PARTITION_SIGNOFF_THREADS=4     (clean_build_3)
   make -j3 handoff                                                        (handoff_7)

5a55e24 differs from a6035c7, the commit of ``eco_margin_1``'s scripts, only
in records. ``make signoff`` began at 01:28 and ended after 12,265 s with
exit status 0: both partitions SIGNOFF PASS, both tops SIGNOFF OPEN on the
port_buffers tool row alone (the target treats OPEN as sign-off's exit 0
does), and every own check passed on both revisions. ``.ci/run`` on another
clone (``ci_5a55e24``, below) ran beside its first 13 minutes.

================= ============ ============ ============== ============
Stage             Partition    Top          Late change    Revision B
                                            (partition)    (top)
================= ============ ============ ============== ============
synthesis         48 s         24 s         49 s           24 s
floorplan, grid   13 s         15 s         (frozen)       (frozen)
scan              17 s         45 s
global placement  137 s        146 s
detailed place    22 s         25 s
clock tree        742 s        89 s
global route      702 s        425 s
detailed route    2,154 s      1,967 s
eco               280 s        436 s        1,254 s        97 s
final and GDS     10 s         28 s         14 s           32 s
================= ============ ============ ============== ============

Results
-------

Every figure repeated its earlier run:

- ``swizzler_partition``: SIGNOFF PASS, 28 checks passed (lock compared),
  setup +5.34 ps, hold +0.236 ps, 39,147 placed cells, 417,478 um of wire,
  35.28 mW, IR drop 0.44%, clock slew 36.3 ps, as in ``clean_build_2``.
- ``swizzler_partition_eco``: SIGNOFF PASS, 29 passed, setup +14.593 ps,
  hold +0.776 ps, 13 cells added and none moved, as in ``clean_build_2``.
  The late change's route left the same two corner markers on routed nets
  and one repair round removed them (below).
- ``top_signoff_13`` (``swizzler``): SIGNOFF OPEN, 28 passed (lock
  compared), open on the port_buffers tool row alone, which signoff 1.6d
  still lists as before (4,384 of the 4,416 ``rf_*`` ports). Setup
  +10.155 ps at SS; hold +29.21 ps at SS, +16.05 ps at TT, +4.142 ps at FF
  in the functional mode; 17,020 placed cells, 320,200 um of wire,
  168.93 mW, IR drop 1.61%, clock slew 45.9 ps: the figures of
  ``top_signoff_12``. The top's ECO (436 s) made the same 169 cells SLVT
  for setup, the buffers that clock partitions 0 and 1 SLVT for hold at
  FF, and added the same hold delay cell.
- ``top_eco_signoff_6`` (``swizzler_eco``): SIGNOFF OPEN, 29 passed, open
  on the same tool row alone; setup +10.155 ps, hold +4.142 ps at FF,
  168.73 mW, IR drop 1.61%, as ``top_eco_signoff_5``. Revision B's top
  needed no ECO of its own.

runs/signoff.csv, rewritten by the four runs' ``--record``, is byte for
byte the committed file, and so are the partition's and the top's
pictures that the build drew.

``checks_13`` (``make checks`` and ``make checks-eco``, run by ``make
signoff``) passed the four-state reset simulation, the scan shift
simulation through every chain of both levels, the floorplan targets (29
of 29), the ``rf_*`` stubs (4,416 of 4,416), the targets (SLVT 7.0% and
6.9% in the partition, 1.4% in the top; boundary skew -18.3 and -18.4 ps;
channels 10.08 um) and flat timing, with the table of ``checks_12``:

.. code-block:: none

   base revision
   corner mode       setup_ps      hold_ps  unannotated       partly     max_slew      max_cap   max_fanout
   SS     func            1.6         20.1            0            0            0            0            0
   SS     shift        4831.8         28.7            0            0            0            0            0
   FF     func          198.7          0.6            0            0            0            0            0
   FF     shift        5223.2          4.1            0            0            0            0            0
   PASS flat-timing

   revision B
   SS     func           14.8         20.0            0            0            0            0            0
   SS     shift        4898.0         28.7            0            0            0            0            0
   FF     func          201.4          0.8            0            0            0            0            0
   FF     shift        5257.6          4.1            0            0            0            0            0
   PASS flat-timing

Hand-off
--------

``handoff_7`` (``make -j3 handoff`` on this build, 538 s) built both
revisions' views and reports. Its figures are those of ``handoff_6`` but
for the base top's hold at FF, which the ECO's wider margin at the
partitions' pins raised: +4.14 ps in the functional mode (it was
+2.46 ps) and +1.02 ps in shift (it was -1.14 ps), so every row of the
hand-off's own timing of both revisions now passes. Clock insertion at the
registers (``clk`` 408.5, 306.5 and 248.8 ps at SS, TT and FF; ``pclk``
110.8, 89.4 and 76.9 ps), the vectorless drop (2.26% on VDD, 2.20% on VSS,
278.59 mW), the global-route usage (11.85% at the top, 39.44% in the
partition, no overflow) and the inputs' slew limits (29 of 474 below
300 ps at SS, down to 130.0 ps at ``apb_paddr[5]``) are unchanged. ``make
handoff-images`` redrew the top's two IR maps, which differ from the
committed ones; the other maps came out byte for byte the same.

The late change's corner markers
--------------------------------

The README had left open why the late change's first route ends with two
M2 corner-spacing markers on routed nets, although the route holds every
other net's wiring as obstructions. The route's check wrote them to
``markers_1.txt``:

.. code-block:: none

   {Corner Spacing} M2 44.4290 124.0920 44.4460 124.1100 {net4441 _08008_}
   {Corner Spacing} M2 39.7850 109.2060 39.8020 109.2240 {net4766 _17774_}

``flow/eco/trace_markers.tcl`` (written for this trace) read this build's
spliced database of the late change, the route's own wiring of its routed
nets (``wires.txt``) and a DEF written from the database, and printed:

.. code-block:: none

   marker 1: Corner Spacing on M2 at 44429 124092 44446 124110 (dbu 1000)
     net net4441 (routed)
       path shape: M3 44388 124002 44406 124326
       checked route's point: M2 44397 124083
       checked route's point: M2 44415 124083
     net _08008_ (held)
       path shape: M3 44460 124110 44478 124398
       path shape: via at 44455 124108 44483 124130
       path shape: via at 44455 124105 44483 124133
       RECT patch: M2 44446 124110 44469 124128 (not returned by the path iterator)
   marker 2: Corner Spacing on M2 at 39785 109206 39802 109224 (dbu 1000)
     net net4766 (routed)
       path shape: M2 39672 109152 39780 109170
       path shape: via at 39757 109150 39785 109172
       checked route's point: M2 39771 109197
     net _17774_ (held)
       path shape: M3 39816 109224 39834 109314
       path shape: via at 39811 109222 39839 109244
       path shape: via at 39811 109219 39839 109247
       RECT patch: M2 39802 109224 39825 109242 (not returned by the path
       iterator)

In both, the routed net's first route ended an M2 segment (y 124,083 and
109,197 nm, 18 nm wide) whose corner lies 17 by 18 nm from the lower left
corner of an M2 ``RECT`` patch of a held net. The marker's box is exactly
the space between those two corners. The patches are part of the held
nets' wiring in the database, but ``eco_hold_as_obstructions`` walks each
held net with ``odb::dbWirePathItr``, which returns wire segments and vias
and not ``RECT`` patches, so the route never saw them, and the check after
the splice, which reads the whole wiring, did. (The spliced database holds
the repair round's wiring, so the routed nets' first-route points come
from ``wires.txt``.) The script stops with an error on a marker line that it cannot
parse, as a run on a one-line bad file showed (``trace: marker line not
parsed``).

The cause is thus the obstruction step's omission of held nets' patches.
The repair round, which turns each marker's box into an obstruction,
mends both markers in one round in every build so far. Turning the
patches into obstructions as well would change both ECO stages' inputs
and with them every stage after them, so it was not done here.

Release bars
------------

``release_3`` ran ``signoff run --release`` on all four configurations on
this build's databases, in the same clone (so the lock was compared),
each with its own ``--out`` under the build folder: the partitions with
``-j 3`` beside the tops' sign-offs and own checks, the tops with
``-j 5`` after the hand-off.

================================ ======================================= =========
Configuration                    Verdict                                 Time
================================ ======================================= =========
``swizzler_partition``           SIGNOFF PASS, 29 passed                 2,533 s
``swizzler_partition_eco``       SIGNOFF PASS, 30 passed                 3,704 s
``swizzler``                     SIGNOFF FAIL, 29 passed; failed:        3,228 s
                                 electrical
``swizzler_eco``                 SIGNOFF FAIL, 30 passed; failed:        3,883 s
                                 electrical
================================ ======================================= =========

The tops' electrical check fails on its port_buffers item alone (12 of 13
items passed), the item that the pending list holds open as a tool row,
since ``--release`` lets no pending row stand.

CI
--

``ci_5a55e24``: ``.ci/run`` on a clean clone of 5a55e24 with an empty HOME
and a bare PATH, on this machine: 11 steps passed, none failed, in 778 s,
while the build above ran beside it.

``ci_a125063``: the same on a clean clone of a125063, the commit that
records this run: 11 steps passed, none failed, in 801 s, with nothing
else running.
