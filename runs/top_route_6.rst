Top rebuilt with delay cells for hold repair
============================================

The top was taken again from its floorplan, on the views of
``partition_route_3`` (register latency 247.4 ps), by ``make -j2
signoff`` at commit ef03100 (record ``signoff_1``). Against
``top_route_5`` it has one change: hold repair may use the kit's delay
cells HB1xp67 to HB4xp67, which the ``*xp*`` pattern bars everywhere
else. The grid, the clock structure and the margins are those of
``top_route_5``. The flow ran with eight threads in every stage
(``TOP_THREADS`` now defaults to 8, ``TOP_ROUTE_THREADS`` stays 8).

.. code-block:: none

   make -j2 signoff SIGNOFF_FLAGS=--record PARTITION_SIGNOFF_THREADS=4 THREADS=12

Why the incremental route of ``top_route_5`` detoured
-----------------------------------------------------

Read on ``top_route_5``'s databases before this run:

- The worst path's last net (``place3420`` to two ``beat_data[188]``
  registers, pins between x = 209 and 294 um at y = 185 um) had guides
  from y = 3.4 to 201 um and x = 129 to 384 um: west along the spine, down
  the channel to the die's bottom edge, east under the partitions and up
  again.
- The top held 5,052 hold buffers (4,234 from the tree stage, 819 from
  the global-route stage). They sat in the middle of the spine: 493 in
  one 20 x 10 um bin at x = 260 um, y = 210 um, and over 3,500 between
  x = 220 and 320 um. Of the chains that the tree stage's repair ended,
  1,547 ended on scan inputs (SI), 389 on flop D pins and the rest on
  logic and the context SRAMs' pins.
- A global route of the tree stage's database with no overflow passes
  (``-congestion_iterations 0 -allow_congestion``) left 3,250 gcells of
  overflow (M2 1,733, M4 1,442). The most were over and beside the two
  context SRAMs (x = 220 to 300 um, y = 180 to 220 um), where the SRAMs
  block M1 to M4 and the grid takes 44% of M6, and in the gcell row along
  the partitions' north edge, where their pins stand.

Trials
------

On ``top_route_5``'s placement, with ``partition_route_2``'s views, in a
separate folder with four threads:

================================= ================ ================
Figure                            ``top_route_5``  delay cells
================================= ================ ================
hold buffers from the tree stage  4,234            2,088
global route                      370,181 um       352,381 um
setup after the repair            +12.1 ps         +6.7 ps
setup after the incremental route -2,729.7 ps      -16.6 ps
hold after the incremental route  -752.0 ps        -15.5 ps
================================= ================ ================

Three lighter grids were tried in sign-off's IR method on
``top_route_4``'s layout (the harness of ``top_route_5``) and in a global
route of the trial's tree database without pin access and without
overflow passes:

=========================================== ============== ============
Spine M6 straps                             IR VDD / VSS   overflow
=========================================== ============== ============
0.544 um at 2.7 um (kept)                   1.63 / 1.66%   2,594
0.416 um at 2.7 um                          1.85 / 1.87%   2,217
0.288 um at 2.7 um                          2.19 / 2.24%   1,863
0.544 um at 5.4 um, and 0.544 um at 2.7 um  8.72 / 6.54%   not run
in the context SRAMs' own grid
=========================================== ============== ============

In the last grid the SRAMs' own M6 straps were not joined to M7, which
explains the drop, and it was not pursued. Since the delay cells alone
let the route keep its wires, the grid was kept, with its IR margin.

Results
-------

=============================== =================================================
Stage                           Figures
=============================== =================================================
floorplan, grid, scan           12 s, 14 s, 85 s
global placement                746 s
detailed placement              29 s
clock tree                      229 s; +4.5 ps setup, +3.2 ps hold; boundary skew
                                +5.7 to +6.3 ps at SS; top registers' mean
                                434.3 ps
global route                    700 s; 355,638 um, no overflow after 8 extra
                                passes; -58.9 ps setup and -15.3 ps hold before
                                the repair, -8.4 ps (TNS -35.9) and +0.7 ps after
                                it and its incremental route; boundary skew -5.9
                                to -14.7 ps
detailed route                  5,068 s; 10,896, 2,396, 1,967, 179, 50, 4, 4, 0
                                violations in its eight passes; 322,578 um,
                                221,106 vias, peak 12.0 GB
final, GDS                      32 s, 20 s
=============================== =================================================

The final database holds 2,531 hold cells (2,526 HB4xp67), half of
``top_route_5``'s. The repairs' worst setup endpoints at global route were
the ``rf_grant_bank`` pins of partitions 1 to 3. The flow's own timing of
the final database with its SPEFs (both corners in one session) read
-9.2 ps setup at SS on ``u_partition_3/rf_grant_bank[2]`` and +4.4 ps hold
at FF on ``u_partition_0/rf_grant_bank[0]``.

The sign-off of this layout is ``top_signoff_3`` (record ``signoff_1``).

Not checked
-----------

The trials' global routes skipped pin access, so their overflow figures
compare the grids with one another and not with a flow run. The lighter
grids were not routed in detail. The rf_grant paths were not traced into
the partition beyond its view's setup arc.
