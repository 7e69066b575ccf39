Top-level clock tree and global route with the partition's placement views
==========================================================================

The top level was taken from detailed placement through its clock tree,
timing repair at the slow and fast corners and global route, and into
detailed route, with four threads (eight for detailed route). The
partitions are still the abstracts and timing views written from the
partition's detailed placement, so their clocks are ideal and every figure
at the boundary is an estimate. The run settled the structure of the top's
clock tree and the place of the context SRAMs, and it found one port path
that the RTL must change.

Commands
--------

.. code-block:: none

   make top-gds TOP_THREADS=4 TOP_ROUTE_THREADS=8

Partition views without a tree
------------------------------

A view written from a database without a clock tree takes its clock pin
capacitance (349 fF) and its ``max_clock_tree_path`` (850 ps rise, 648 ps
fall) from the unbuffered clock net. The first tree balanced the
partitions to that and drove each pin directly, and the top's registers
were clocked from 407 to 1,183 ps. The view script now drops the clock tree
path from such a view and gives the clock pin the input of the partition's
root buffer (``BUFx12f``, 2.7 fF at the slow corner). A view from a
database with a tree keeps both, and is timed with a propagated clock.

Clock tree
----------

The tree builder puts the partitions and the 18 clock gates on one macro
tree and the 318 free flops on a register tree, and balances the two with
a chain of delay buffers at the root of the shorter one. The context SRAMs'
clock pins are taken off the net before the tree is built and hung on the
nearest leaf of the register tree afterwards.

The clock gate wrapper names ``ICGx1_ASAP7_75t_R``. With RVT gates on an
LVT tree, gated and free branches scaled differently between the corners,
and the first hold repair stopped at its buffer limit (RSZ-0060, 4,769
buffers) with 2,918 endpoints still failing. The tree stage now swaps the
gates for ``ICGx1_ASAP7_75t_L``, and hold repair may add buffers up to half
the instance count.

After the tree, each partition's clock pin is moved along its branch until
the partition's registers (the pin plus the view's insertion delay) are
clocked within 15 ps of the mean of the top's flops one path away from its
pins (347 flops for each partition, found by walking the netlist). A late
pin moves up to the input of its driving buffer, and an early one gets a
buffer.

================ ============ ============ ============ ============
Partition        0            1            2            3
================ ============ ============ ============ ============
before the moves +13.3 ps     +20.0 ps     +61.4 ps     +10.0 ps
after the moves  +13.3 ps     -2.3 ps      +0.9 ps      +10.0 ps
================ ============ ============ ============ ============

After global route and its repair, the partitions' clock pins were at 363.9,
349.3, 334.0 and 374.5 ps at the slow corner, against means of 362.6,
366.2, 345.9 and 369.1 ps for the spine banks above them. The top's
registers were clocked from 324 to 457 ps, with a mean of 360 ps.

Context SRAMs and congestion
----------------------------

With the context SRAMs centred in the spine, global route overflowed beside
them (779 overflows after two iterations, 165 of them in the 25 um square
east of the die's middle). Each SRAM and its halo take 32 of the spine's
44 um, and the eastward traffic of two spine banks had only two slivers on
M2 and M4. The SRAMs now stand against the north edge. With the stock layer
adjustment of 0.25 the router then needed 40 extra iterations to clear the
overflow, and with 0.15 it needed 13. The final route has no overflow.

================================ ================== ==================
Global route (adjustment 0.15)   first              after repair
================================ ================== ==================
overflow                         0                  0
M2 / M4 / M6 usage               17.2 / 18.5 / 12.0 17.0 / 18.6 / 13.1
wire length                      369,125 um         374,515 um
================================ ================== ==================

Timing
------

============================== =========== =========== ============
Figure                         tree        global route after repair
============================== =========== =========== ============
setup WNS (slow)               -58.8 ps    -78.0 ps    -79.2 ps
setup TNS (slow)               -160.9 ps               -265.9 ps
hold WNS (both corners)        -9.0 ps     -28.3 ps    -20.5 ps
hold buffers                   4,271                   326 more
============================== =========== =========== ============

After global route and its repair the top has 20,160 cells (3,078 um2, 4,673
of them hold buffers), 38.7% LVT, 60.7% RVT and 0.6% SLVT, and the core is
76.9% used by cells, taps and macros.

The worst setup path is a clock gating check::

   issue_valid (in)                                   795.7
   u_issue_intake.u_skid_gate.u_icg/ENA               993.6
   u_issue_intake.u_skid_gate.u_icg/CLK               1034.2   (893 + 141)
   slack                                              -46.8 (at the tree)

The port's 400 ps budget counts from the mean clock arrival (330 ps), while
the clock gate, which stands at the root of its own branch, is clocked at
141 ps. The enables of the skid and head gates in ``issue_intake`` depend
on ``issue_valid``. The RTL change proposed for it loads the skid and head
registers whenever the intake is ready, from registered state only
(``issue_ready & ~head_free`` and ``head_free & (skid_valid | issue_ready)``),
and leaves validity to ``skid_valid`` and ``head_valid``.

The worst hold endpoints are the grants, which run from the south pins
straight into the partitions without a buffer. Their hold budget counts
from the mean arrival, and a partition clocked later than the mean at the
fast corner fails it.

Detailed route
--------------

Detailed route ran at eight threads on a shared machine. Its first pass
took 26 minutes and left 12,624 markers, most of them on M2 (1,988 end-of-line
keep-outs, 1,381 shorts and 1,772 to be checked again) and 2,000 more on
M3 and M4. Only 462 um of wire went to M1. The second pass took 24 minutes
and left 2,131 markers (372 end-of-line keep-outs on M2, 270 on M4, 217
spacing markers on M3). The run was stopped in its third pass, so the top
has no routed database, no GDS, no layout picture and no sign-off run.

Not checked
-----------

Everything at the boundary rests on views without a tree, so the partitions'
insertion delay, and with it the balance above, will move with the routed
views. The fakeregfile view is typical only and carries a 10% derate. The
scan_en net, which the functional SDC holds constant, was buffered by
freeing it for the placement stage's repair.
