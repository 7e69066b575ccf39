First routed partition
======================

The partition was taken from detailed placement (``partition_placement_2``)
through the clock tree and global routing into detailed routing, with four
threads and eight for detailed routing. The stages after placement were new
in this run, and their settings are in
``flow/swizzler_partition/route_settings.tcl``.

Commands
--------

.. code-block:: none

   make partition-cts PARTITION_THREADS=4
   make partition-handoff PARTITION_THREADS=4

The second command stopped in detailed routing (below), so the sign-off
run was not started.

Clock tree
----------

The tree is built from the ``clk`` pin on the north edge with LVT buffers
(``BUFx12f`` at the root, ``BUFx4`` to ``BUFx12f`` below), with the clock
wires estimated on M5. The four SRAM clock pins are taken off the clock net
before the tree is built. Each then gets a buffer of its own beside the pin,
driven from the same branch as the nearest register leaf, so the SRAMs are
clocked with the flops around them rather than on a macro tree of their own.
After the tree the constraints are read again, so the port budgets count from
the registers' mean clock arrival, and setup and hold are repaired with the
slow and the fast corner loaded together.

The tree builder puts the 28 clock gates on a branch of their own and
balances it against the free registers with a chain of five delay buffers.
The registers arrive as follows (propagated clock, placement parasitics,
before timing repair):

=================== ======= ======================= =======================
Sinks               Count   Slow, min / mean / max  Fast, min / mean / max
=================== ======= ======================= =======================
behind clock gates  4,826   281 / 294 / 306 ps      159 / 167 / 176 ps
free registers      414     279 / 295 / 315 ps      163 / 180 / 199 ps
=================== ======= ======================= =======================

The chain balances the two branches at the slow corner only. At the fast
corner the free registers, which include the beat input registers, arrive
13 ps later on average, and the paths from them into the gated beat queue
need hold buffers. Taking one buffer out of the chain was tried and changed
the hold violations from 1,122 to 1,118 endpoints, so the chain was left as
built.

The clock gates are clocked 140 to 150 ps ahead of the registers, which is
taken from the setup time of every enable path. The worst of those after
the tree::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_swizzle_crossbar.gen_port[3].u_gate.u_icg
         -17.1   slack (VIOLATED)

Hold was first repaired with a margin of 10 ps, which found 3,876
endpoints and was stopped after about 2,000 buffers, with one input path
held at -36.9 ps for the last thousand. With a margin of 3 ps the repair found 2,086 endpoints,
mostly scan inputs between neighbouring flops on different leaves and the
beat input registers, and closed them with 1,647 buffers (2.2% of the cell
area).

Scan enable
-----------

Both modes hold ``scan_en`` by case analysis, so the repairs through the
clock tree left it as one net with 5,269 loads, and global routing warned
about it (GRT-0281). The global route stage now releases the case analysis
for one ``repair_design``, which put 248 buffers on it, and sets it again.

Global route
------------

Global routing on M2 to M6 with a resource reduction of 0.25 on every layer
needed five extra iterations and ended with no overflow:

======= ========== ======= ========
Layer   Resources  Demand  Usage
======= ========== ======= ========
M2      363,069    135,902 37.4%
M3      491,375    253,812 51.7%
M4      378,990    121,689 32.1%
M5      429,567    138,097 32.2%
M6      332,316    37,965  11.4%
======= ========== ======= ========

The stage repaired setup and hold on the global route's parasitics (496 more
hold buffers) and ended at -8.5 ps setup and +3.0 ps hold, with the gate
enable path from ``rst_n`` as the worst.

Detailed route
--------------

Detailed routing on eight threads took 23.5 minutes for its first pass and
left 18,131 markers, 70% of them on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   1190      0    303      0    106      0      8      0      1
   Metal Spacing        9      0    395      0   1069      0    206      0     48      0      6
   Recheck              6      0   2201      0   1433      0    607      0     84      0      8
   Short                0      2   1547     71    494     14    231     19    102      3     18
   eolKeepOut           0      0   6231      0    936      0    497      0     36      0      3

The second pass took 30 minutes and brought them to 3,786.
The global route had counted 75% of the M2 tracks as free, where the
router finds much less room between the cell pins and the M2 rails of
every row, and 2,143 hold buffers were added after placement. The next
run raises the global route's reduction on M2, so that more of the
crossbar goes to M3 and M4 before the detailed router starts.

The later passes went faster once the markers were local:

========== ====================== =================
Pass       Markers after          Time
========== ====================== =================
0          18,131                 23.5 min
1          3,786                  29.7 min
2          3,248                  22.9 min
3          131                    16.5 min
4          10                     2.1 min
5 to 11    6, 6, 2, 2, 2, 2, 2    10 s to 2 min each
========== ====================== =================

From the seventh pass on, the last two markers only moved between the
router's tiles. With 64 passes allowed, the stage would have run about 35
minutes more and then failed without saving, because it kept only a clean
database, so it was stopped after about 100 minutes in all. No routed database
was kept from this run. The stage now keeps an unclean result as
``detail_route_unclean.odb`` before it fails, and allows 20 passes.

Power grid estimate
-------------------

A static IR analysis of the global-routed database (``analyze_power_grid``
fed from the M6 straps, typical corner, 20% input activity, 4 mW on each
SRAM) gave 73 mW and the following worst drops, against the partition's
share of 1.0%:

====== ========== =========
Net    Worst drop Share
====== ========== =========
VDD    7.8 mV     1.12%
VSS    8.9 mV     1.28%
====== ========== =========

The worst cells sit in the channel beside the west SRAM column, at about
x = 36 um and y = 118 um. The activity is an assumption, so the figure is an estimate, and
the sign-off run on the workload was not reached.

Not run
-------

The detailed route did not finish, so the ECO stage, fill, the GDS, the
hand-off views, the layout picture and the sign-off run were not run on a
routed database. The fill, GDS and view scripts were run once on the
global-routed database, to check the scripts alone: fill placed 59,467
cells, the GDS streamed with only the SRAMs empty, and the Liberty, LEF
and SDC views were written (no SPEF, as there were no wires).

Cells and area at the end of global routing: 36,426 cells without taps,
4,934 um2 of cells, 55.2% of the core with the SRAMs, 1.4% SLVT.

Changes for the next run
------------------------

- Global route reductions of 0.5 on M2 and 0.3 on M3 (0.25 above), from
  the marker counts above.
- The stage keeps an unclean detailed route for inspection, and stops after
  20 passes.
- Two paths need the RTL. ``rst_n`` reaches the clock gates' enables
  through the OR in ``clock_gate``, 450 ps into the cycle, while the gates
  are clocked about 150 ps ahead of the registers. A register on the reset
  inside the partition, ahead of the gates and the synchronous resets,
  removes the path. The beat queue's read pointer is the other, as given in
  *Partition placement at 12 warp slots*.
