ECO routes that see the corners of held wiring
=============================================

Both ECOs that route (the top's, for its clock buffer and hold delay
cells, and the late change's, in the partition) route only the nets that
change, from a DEF in which every other net is held. Held as special
wiring, those nets were invisible to the detailed router's corner-spacing
rule: the late change left 22 corner markers in sign-off's routing check
(``partition_late_eco_1``, ``partition_late_eco_2``) and the top's ECO one
(``top_signoff_8``). This record gives the trials that found a way for the
router to see them, the flow that came of it (``flow/eco/route_repair.tcl``,
commit 6cdc5fe), and the runs of both ECOs with it.

Trials
------

The trials ran in a scratch folder on the late change's databases of its
second attempt (``partition_late_eco_2``): the legalized database with the
83 changed nets unrouted, and the wiring of its first route. Splicing that
wiring gave the starting layout, with four threads throughout.

Check after the splice. The router's checker (``drt::check_drc``) read the
spliced layout, every net regular wiring, in tiles of 30 um around the
routed nets' wiring. With the global route's guides and grid in the
session, one tile took more than 28 GB and was stopped; with the guides
dropped and a grid of 3 um, the 17 tiles took 9 min 47 s and 9.1 GB. It
found 18 corner-spacing markers on routed nets (sign-off had found 19 on
this layout's route in ``partition_late_eco_2``) and 250 markers between
held nets only, which lie away from the change (at tile edges and along
the SRAMs' edges) and which sign-off's routing check of the base partition
does not report.

Repair by marker obstructions. Each marker's box became a routing
obstruction in the next route's scratch design, and the marker's routed
nets were routed again, everything else still held as special wiring:

========= ============= ================== ================== ===============
Round     nets routed   router, first and  route              markers after
                        last violations
========= ============= ================== ================== ===============
start     83            --                 --                 18
1         12            94, then 0         9 min 23 s         6
2         6             35, then 1         8 min 19 s         4
========= ============= ================== ================== ===============

Three of the six markers after round 1 sat one M3 pitch (36 nm) from a
marker of the start, against the same held net, so the boxes were grown by
40 nm each side for round 2. Round 2 ended on a short between ``net4430``
and the obstruction of a round-1 marker beside that net's own pin: the
obstruction held the net that it was meant to protect. ``net4432`` met a
new held corner along the same row of M3 line ends in each round. The
repair converged too slowly to serve alone, and was not run further.

Held wiring as obstructions. On the layout after round 2, over x 38 to
52 um and y 110 to 122 um, the checker was run twice: once as the route
sees the design, and once with every net that had wiring in that box and
that the stage had not routed (1,029 nets) converted to obstructions, one
for each wire segment and each via box:

============================================ =======================================
Layout seen by the checker                   the four markers of round 2 in the box
============================================ =======================================
every net regular wiring                     4 of 4
held nets as obstructions                    4 of 4, and 10 more against obstructions
============================================ =======================================

``partition_late_eco_2`` had found 0 of them with the held nets as special
wiring. The 10 further markers stand against the seams inside a held net,
where two of its obstructions meet and each shows a corner of its own.
They make a route more careful than it needs to be, not less.

The flow
--------

``flow/eco/route_repair.tcl`` (commit 6cdc5fe) gives both ECO stages:

- ``eco_hold_as_obstructions``: in the route's session, after the DEF is
  read, every net that is not routed gives each shape of its wiring to an
  obstruction on that layer (wire segments, and the enclosures and cut of
  each via), loses its wiring and is made special, which the router leaves
  alone. The router's patches are not read.
- ``eco_check``: after the splice, the router's checker reads the tiles of
  the routed nets' wiring on the saved database, every net regular wiring
  again. A marker on a net that the stage routed is written out; one
  between held nets only is counted and left, since the stage did not
  make it. A tile whose report is missing or has a marker that does not
  parse stops the stage.
- ``eco_repair_prepare`` and the loop: each marker's box, grown by 40 nm,
  becomes an obstruction that remembers the nets that it keeps in place;
  of the marker's routed nets, the one with fewer pins is routed again. A
  route uses every obstruction so far but those whose kept net it routes.
  At most four rounds; the stage fails if any marker on a routed net is
  left.

The obstructions live only in the route's scratch design; the splice
writes the routed nets' wiring into the saved database, which never holds
them.

The base partition's own ECO and ``flow/common/eco_route.tcl`` are
unchanged, so the base partition and every stage of the top up to its
detailed route keep their stamps.

Top's ECO: ``top_eco_2``
------------------------

.. code-block:: none

   make top-gds top-picture          (the ECO stage again, from the detailed route's database)
   signoff run signoff/swizzler.toml -j 8 --record                (top_signoff_9)
   make checks                                                    (checks_9)

The ECO's steps before the route gave what they gave in ``rebuild_3``: the
clock buffer on ``u_request_splitter.free_tag[2]``, the hold delay cells,
18 nets to route. The route held 23,453 nets as 877,617 obstructions. The
router began with 97 violations and ended with none; the route step took
254 s (234 s with special wiring in ``rebuild_3``). The check read 9
tiles in 233 s and found no marker on a routed net (7 between held nets
only), so no repair round ran. The ECO's own timing is that of
``rebuild_3`` within 0.04 ps: setup +9.18 ps and hold +0.36 ps at SS, hold
+2.24 ps at FF. The whole stage took 905 s, final 37 s and GDS 24 s.

``top_signoff_9`` (commit 6cdc5fe, 69 min at eight jobs) ends SIGNOFF
OPEN: 28 checks pass, and electrical is open only on the port_buffers tool
row. Routing passes 5 of 5 and drc 3 of 3, where ``top_signoff_8`` had
failed both on the ECO's corner marker. The recorded figures match
``top_signoff_8`` but for hold, +0.364 ps (+0.374 ps before).

``checks_9``: ``make checks`` on the new final passes every check, flat
timing +3.8 ps setup and +0.4 ps hold at SS, +0.8 ps hold at FF in the
functional mode, +7.4 ps hold at FF in shift, every loaded net annotated;
clock skew at the partition boundary -8.7 ps, SLVT 7.0% and 1.1%.

Late change: ``partition_late_eco_3``
-------------------------------------

.. code-block:: none

   make partition-eco-handoff       (the ECO stage again, then final, GDS and views)

The ECO added 13 cells, removed 12 registers and 59 dead gates, moved no
cell and routed 83 nets again, as in ``partition_late_eco_1``. The route
held 39,691 nets as 1,687,268 obstructions. It began with 373 violations
(206 with special wiring) and ended with none after 933 s (610 s). The
check read 18 tiles in 722 s and found two corner markers on M2, both on
routed nets:

.. code-block:: none

   eco check 1: Corner Spacing on M2 at 44.4290 124.0920 - 44.4460 124.1100 um: net4441, _08008_
   eco check 1: Corner Spacing on M2 at 39.7850 109.2060 - 39.8020 109.2240 um: net4766, _17774_
   eco check 1: 2 markers on routed nets, 344 on held nets only (not the stage's)

Sign-off had reported both pairs in ``partition_late_eco_1`` too. The
repair round routed ``net4441`` and ``net4766`` again with the two
obstructions (546 s). The router ended on one short of ``net4766`` against
the obstructions over x 39.745 to 39.785 um, y 109.166 to 109.170 um, at
the edge of the marker's own obstruction, which is no metal. The check
after it read the two nets' tiles (61 s) and found no marker on a routed
net, so the loop ended after one repair round. The threshold voltage
repair then swapped no cell; the stage's timing is +14.59 ps setup at SS
and +0.78 ps hold at FF. The stage took 2,685 s, and final, GDS and the
five views followed.

Why the M2 pair stayed after the first route was not traced. The router's
patches are not in the obstructions, and a held patch beside the routed
net's corner would explain it; that was not looked at.

``partition_late_signoff_1``: ``signoff run
signoff/swizzler_partition_eco.toml -j 4 --record`` on the final of
``partition_late_eco_3`` (commit f90174b, 100 min beside other runs) ends
SIGNOFF PASS: 29 checks pass, routing 6 of 6 and drc 3 of 3 among them,
and the frozen table 5 of 5 with its 12 clock-tree exceptions. Setup
+14.6 ps and hold +0.8 ps, IR drop 0.44% (VDD) and 0.34% (VSS), clock
slew 36.3 ps, 13 cells added and none moved against the goals of 150 and
300. The routing pending row of the late change was removed before the
run.

Revision B of the top and the hand-off
--------------------------------------

.. code-block:: none

   make top-eco-handoff TOP_ECO_BASE=... TOP_ECO_VIEWS=... TOP_ECO_PARTITION_GDS=...   (top_eco_b_3)
   make checks-eco                                                                     (checks_eco_2)
   make handoff HANDOFF_BASE_TOP=... HANDOFF_BASE_PARTITION=... HANDOFF_ECO_TOP=... HANDOFF_ECO_PARTITION=...   (handoff_3)
   make handoff-images

The overrides name the build folders by absolute path, so that make does
not follow the base levels' stages. ``top_eco_b_3`` timed the final of
``top_eco_2`` on the views of ``partition_late_eco_3`` at every corner in
both modes; nothing failed, so no top ECO ran (5 min with final, GDS and
picture):

.. code-block:: none

   corner   mode     setup_ps    hold_ps   slew    cap
   slow     func         9.18       0.36      0      0
   slow     shift     5159.57      27.16      0      0
   typical  func       108.30       3.22      0      0
   typical  shift     5356.16      16.67      0      0
   fast     func       162.14       3.64      0      0
   fast     shift     5464.09       1.77      0      0

``checks_eco_2`` passes every check: flat timing +13.1 ps setup and
+0.4 ps hold at SS and +0.8 ps at FF in the functional mode, +7.4 ps at FF
in shift, every loaded net annotated; clock skew at the partition boundary
-8.8 ps, SLVT 6.9% in the partition and 1.1% in the top.

``handoff_3`` built both revisions' views and reports (60 min). The base
top's timing at hand-off reads as in ``handoff_2`` within 0.01 ps, with
the same -1.08 ps of hold in shift at FF at the ``rf_grant_bank[2]`` pins,
and revision B's reads +1.22 ps there. The IR drops and the global-route
usage are those of ``handoff_2``, and the maps that ``make
handoff-images`` drew again are byte for byte the committed ones.

Revision B's top signed off, and the release runs
-------------------------------------------------

.. code-block:: none

   signoff run signoff/swizzler_eco.toml -j 8 --record                              (top_eco_signoff_1)
   signoff run signoff/swizzler_partition.toml --release --out .../release/...       (release_1)
   signoff run signoff/swizzler.toml --release --out .../release/...
   signoff run signoff/swizzler_partition_eco.toml --release --out .../release/...

``top_eco_signoff_1`` ran the whole sign-off of revision B's top (final of
``top_eco_b_3``) and ended in SIGNOFF FAIL: 28 checks passed, electrical
was open on the port_buffers tool row, and levels failed with
"swizzler_partition: no run of its own has judged this GDS". The limits
file's ``[[macro]]`` entry named no ``report``, so the check read the base
partition's run, which judged the base GDS. The entry now names the
report of the late change's partition run
(``build/signoff/swizzler_partition_eco/report.json``); the run has not
been repeated. Its figures: setup +9.18 ps and hold +0.36 ps at SS, hold
+3.6 ps at FF, IR drop 1.50% on VDD and 1.59% on VSS, clock slew 52.7 ps
at TT.

``release_1`` ran ``--release`` with an ``--out`` of its own for each
level:

- ``swizzler_partition``: SIGNOFF PASS (85 min).
- ``swizzler``: electrical failed on the port_buffers tool row, which
  ``--release`` does not let stay open; the other 27 checks that had
  reported passed. The run was stopped after gate-level simulation to
  free the machine, so it did not finish.
- ``swizzler_partition_eco``: stopped with 34 checks reported and none
  failed, so it has not decided.
- ``swizzler_eco``: not run.
