Slew limits at the partition's pins, and both revisions built from an empty folder
==================================================================================

Cause
-----

Flat timing on the release's databases (``checks_10``) listed three pins
over the slew limit inside partition 0: 336.9, 335.9 and 326.2 ps at SS on
the hold buffers behind ``beat_data[183]``, ``[141]`` and ``[138]``. Its
check passed all the same, since it judged only slack. A session of
``sta`` on the flat netlists of ``scan_order_1`` (the check's own script
with a probe read after the constraints, not kept) showed where they come
from: each pin is driven by an ``INVx2`` of the spine across about 37 fF
of the top's wire. The driver's output read 305.3 ps, and the top's wire
added 31 ps before the pin. The partition's own wire from the pin to the
first cell added 0.7 ps there (at most 5.1 ps on any ``beat_data`` pin,
read in a session of the partition alone with every input at 150, 250,
300 and 320 ps; the added slew was the same at each).

The partition's timing models had no slew limit on their input pins, and
the kit's libraries' ``default_max_transition`` does not reach a model
written by ``write_timing_model``. The top's routing stages put 320 ps on
the whole design, but its ECO and sign-off judged the net only at its
driver, where it met the limit.

Fix
---

7a578b1 gives each input pin of the partition's models (and of the top's
hand-off models) a ``max_transition``: the tightest Liberty limit of the
cells that the pin drives, less the slew that the block's own wire adds
before them at that corner (``flow/common/input_slew_limits.tcl``). At SS
the partition's limits lie between 286.4 ps (``clk``) and 319.8 ps;
``scan_en`` has 303.9, ``rst_n`` 311.3 and the ``beat_data`` pins 314.9 or
more. dcca3b9 adds the script to the stamps of the views. 9ba8edb makes
flat timing count the maximum slew, capacitance and fanout items of both
levels read together, and fail on any (below).

Build
-----

The top's stages all read the partition's views, so the whole build ran
again from an empty folder on a fresh clone of dcca3b9, placed beside the
project's checkout so that sign-off's lock item compared the lock:

.. code-block:: none

   git clone ... && ln -s <empty folder> build
   make -j4 signoff SIGNOFF_FLAGS=--record PARTITION_SIGNOFF_THREADS=4     (clean_build_2)

It began at 19:14 and ended after 13,456 s with exit status 2: both tops
SIGNOFF OPEN on the tool row and the base revision's flat timing failing
hold by 0.6 ps (below). For most of the partition's stages, scratch
sessions of ``sta`` and ``openroad`` ran beside it, so its times are
longer than ``clean_build_1``'s.

================= ============ ============ ============== ============
Stage             Partition    Top          Late change    Revision B
                                            (partition)    (top)
================= ============ ============ ============== ============
synthesis         57 s         24 s         61 s           26 s
floorplan, grid   15 s         18 s         (frozen)       (frozen)
scan              20 s         57 s
global placement  135 s        216 s
detailed place    24 s         25 s
clock tree        756 s        88 s
global route      898 s        510 s
detailed route    2,356 s      2,211 s
eco               247 s        502 s        1,397 s        118 s
final and GDS     9 s          34 s         16 s           32 s
================= ============ ============ ============== ============

Partition
---------

Nothing that the partition's flow reads changed, and its layout came out
as in ``clean_build_1``: the netlist and LEF of its views are byte for
byte the same, and the GDS and SPEF differ only in the date in their
headers. Its Liberty views differ only in the new ``max_transition``
lines. Both partition sign-offs repeated their figures: ``swizzler_partition``
SIGNOFF PASS, 28 checks passed, setup +5.34 ps, hold +0.236 ps, 35.28 mW;
``swizzler_partition_eco`` SIGNOFF PASS, 29 passed, setup +14.593 ps,
hold +0.776 ps, 13 cells added and none moved.

Top
---

The top read the new limits from floorplan on, and came out a little
different from ``scan_order_1``: 427 input buffers against 424, 563
long-wire buffers against 725, 935 hold buffers against 778, 17,020 placed
cells against 16,872, 320,200 um of wire against 317,099. The detailed
route left -43.0 ps of setup at SS, which the ECO's swap of 169 cells to
SLVT mended (+10.07 ps); its slew step found no pin over its limit. The
ECO made the buffer that clocks partition 0 alone SLVT for hold at FF
and added one hold delay cell.

``top_signoff_11`` (``swizzler``): SIGNOFF OPEN, 28 checks passed, open on
the port_buffers tool row alone, which signoff 1.6d still lists as in
earlier runs (4,384 of the 4,416 ``rf_*`` ports). Every other row of its
electrical item passes, with the partition's Liberty views now carrying
the limits at their pins. Setup +10.16 ps at SS; hold +29.21 ps at SS, +16.05 ps
at TT and +2.33 ps at FF in the functional mode (at ``rf_grant_bank[6]``
into ``u_partition_1``); clock slew 45.9 ps at TT; IR drop 1.61% on the
worst rail; 168.93 mW.

``top_eco_signoff_4`` (``swizzler_eco``): the base top's final database
on the late change's views needed no top ECO (setup +10.15 ps at SS,
hold +4.14 ps at FF in the functional mode and +1.32 ps in shift, by the
ECO's own timing); SIGNOFF OPEN, 29 checks passed, open on the same tool
row alone; setup +10.16 ps, hold +4.14 ps at FF, 168.73 mW, IR drop 1.61%.

Own checks
----------

``make checks`` and ``make checks-eco``, run by ``make signoff`` with the
scripts of dcca3b9, passed the four-state reset simulation, the scan shift
simulation through every chain of both levels, the floorplan targets (29
of 29), the ``rf_*`` stubs (4,416 of 4,416) and the targets on both
revisions. Flat timing passed on revision B and failed on the base:

.. code-block:: none

   corner mode       setup_ps      hold_ps  unannotated       partly
   SS     func            0.1         20.1            0            0
   SS     shift        4831.0         28.7            0            0
   FF     func          198.1         -0.6            0            0
   FF     shift        5222.7          4.1            0            0
   FAIL flat-timing: negative slack: hold -0.6 ps at FF func

The miss is ``rf_grant_bank[6]`` into
``u_partition_1/u_drain_control.rf_wr_valid[2]``: the port's input delay
is counted from a register of partition 2 clocked at 246.5 ps, and the
capturing register in partition 1 is clocked at 318.4 ps. The top's
sign-off read +2.33 ps on the same pin through the partition's view, 2.9
ps better. Revision B's flat timing read +0.8 ps there.

``checks_11`` ran the flat timing of 9ba8edb on the same databases
(``make flat-timing flat-timing-eco`` with the layouts read from this
build): no pin over a maximum slew, capacitance or fanout limit at either
corner in either mode on either revision, and the same slacks (base
failing hold by 0.6 ps; revision B passing, setup +12.9 ps and hold
+20.0 ps at SS, +0.8 ps at FF in the functional mode, +4.1 ps in shift).
``flat_electrical_1`` ran that check on ``scan_order_1``'s databases, where
it fails as it must on the three slews
(``electrical: 3 pins over the max slew limit at SS func, 3 pins over the
max slew limit at SS shift``), and its failing case
``make flat-timing-electrical-bad`` (a 100 ps limit on the whole design)
failed on 110,242 pins at SS and 44,217 at FF, as it must.

runs/signoff.csv, rewritten by the four runs' ``--record``, differs from
the committed file only in the tops' figures that the new layout moved
(cell area, wire, setup, hold, power).

Hand-off
--------

``handoff_6`` (``make -j3 handoff`` on this build, 561 s) built both
revisions' views and reports. The base top's timing at hand-off reads
+10.29 ps of setup and +29.21 ps of hold at SS in the functional mode,
+2.46 ps of hold at FF, and -1.14 ps of hold in shift at FF at
``u_partition_1/rf_grant_bank[2]``, the view's pessimism that
*Integration notes* explains. The vectorless drop of the top is 2.26% on
VDD and 2.20% on VSS (278.6 mW), and the global-route usage 11.85%. The
top's Liberty views now carry a ``max_transition`` at each input: 445 of
474 driven inputs allow 300 ps or more at SS, and 29 less, down to
130.0 ps at ``apb_paddr[5]``. A session of ``openroad`` on the top's final
database (not kept) found these 29 inputs' first cell 77 to 107 um from
the pin: a long-wire buffer of the top's repair (``wire*``), which drives
the logic directly. The maps in doc/images were drawn again from this run
(``make handoff-images``), and the top's picture from this build.
