Late change carried into the routed partition
=============================================

The late change (*Specification*, section Late change) was carried into
the base partition's final database (``partition_eco_5``, record
``rebuild_2``) by the stage ``flow/swizzler_partition_eco/eco.tcl``. The
patched RTL from ``eco/late_change.patch`` was synthesized with the base
partition's own settings, and ``flow/swizzler_partition_eco/netlist_patch.py`` found the
cells that take the base netlist to the patched one. The stage removes the
drain's slot-free sequencing, adds 13 gates, routes only the changed nets
and keeps the clock tree, the SRAMs, the pins and the outline. It was
developed in a scratch folder on a copy of the base final database and
then built into ``build/swizzler_partition_eco`` by its make targets.

Commands
--------

The base inputs were named by absolute path, so that make took them as
they stood and did not run the base stages' stamps in the shared build.
The patched RTL was the scratch folder's copy, whose checksums equal those
of ``build/eco_rtl``.

.. code-block:: none

   make partition-eco-handoff \
     PARTITION_ECO_BASE_NETLIST=/var/cache/bedale-trs/build/swizzler_partition/synth/netlist.v \
     PARTITION_ECO_START=/var/cache/bedale-trs/build/swizzler_partition/final/final.odb \
     PARTITION_ECO_START_MARKERS=/var/cache/bedale-trs/build/swizzler_partition/reports/eco_drc.rpt \
     ECO_RTL_OUT=<scratch>/eco_rtl
   make partition-eco-scan-sim ...   (same variables)
   make partition-eco-patch-bad ...  (same variables, in the scratch folder)
   signoff run signoff/swizzler_partition_eco.toml --only lock,frozen -j 3 --out <scratch>/signoff
   signoff run signoff/swizzler_partition_eco.toml --only equiv -j 3 --out <scratch>/signoff_equiv
   signoff run signoff/swizzler_partition_eco.toml --only slack,placement -j 3 --out <scratch>/signoff_slack
   signoff run signoff/swizzler_partition_eco.toml --only routing,antenna,clocks,electrical,structure,crossings \
     -j 3 --out <scratch>/signoff_more

A first build synthesized the patched RTL (124 s) and found the patch,
then stopped at the stage's second extraction, because the stage's script
was edited while it ran. The second build ran the stage again whole and
took 1,421 s: the stage 1,138 s (its detailed route 804 s on four
threads), and the five views most of the rest. The figures below are
those of the second build, and the scratch folder's run gave the same.

The patch
---------

Registers match between the two netlists by name, but ABC maps the whole
flat design afresh, so the gates and their structure do not. The first
form of the patch computer matched nets by the structure of their fan-in
cones alone. It found 1,653 endpoints changed and asked for 11,211 new
cells, far over the budget of 150. Matching also by value fixed it: every
net is simulated over 8,192 random patterns (a quarter of them biased to
0 and a quarter to 1) from the same leaves in both netlists. A net of the
patched netlist is then named by a base net of the same structure, else of
the same value, else of the opposite value through a new inverter, and
only then is its driver copied. Nets with fewer than 64 ones or zeros are
never matched by value. ABC's combinational equivalence check then proves
the base netlist with the patch applied equal to the patched netlist at
every endpoint, with registers, SRAM outputs and ports as common inputs:

.. code-block:: none

   cells added 13, registers among them 0
   registers removed 12
   endpoints changed 5
   endpoints of another structure but the same value 1648
   nets matched by structure 12, by value 2, by inverted value 0
   proof: ABC cec of the patched base against the patched netlist, 6650 inputs, 12714 endpoints, equivalent

==================================== ===============================================
Change                               Cells
==================================== ===============================================
endpoints reconnected                ``slot_free_valid`` and ``slot_free_id[3:0]``,
                                     D pins
registers removed                    ``free_slot[3:0]``, ``holds_last[3:0]``,
                                     ``written[3:0]`` in ``u_drain_control``
gates added                          3 NAND2, 3 NOR2, 2 OA211, 2 OA21, 2 OR2, 1 AND2
==================================== ===============================================

The bad case ``tests/cases/eco_patch_register_reclocked.sed`` moves
``slot_free_valid`` behind the drain's copy gate in the patched netlist.
The patch computer refused it, as ``make partition-eco-patch-bad``
requires:

.. code-block:: none

   PASS netlist-patch-bad: FAIL netlist-patch: register u_drain_control.slot_free_valid changes its clock; the clock tree is frozen

A patch with two inputs of an added OA211 swapped was also refused, by
the random patterns at ``slot_free_id[0]``, and ABC alone found the same
netlists NOT EQUIVALENT at one output. That was a trial in the scratch
folder, and no target repeats it.

The stage
---------

The stage removes the fill, applies the patch by odb and closes each scan
chain over a removed register. It then sweeps the gates left without
loads (59, among them the base ECO's grant hold buffer in front of
``written[2]``) and places the new cells at the centre of their nets'
pins. They landed at x 38.6 to 45.0 um and y 101.0 to 123.6 um, in the
strip kept free beside the west SRAMs' pins, and legalization moved them
by 0.5 um at most. Only new cells were legalized. The 83 changed nets (18
of them for wiring over the new cells) were routed from a DEF with every
other net held as special wiring, and spliced back. The result was
extracted again and timed one corner a session. The final stage, the GDS
and the five views are the base partition's own scripts.

The first run in the scratch folder hung the new cells' reset inputs on
the net of ``rst_n``'s first buffer, which the patch computer names.
Three loads 40 um away slowed the reset to the beat queue's clock gates
by 12 ps at SS: the enable of ``u_beat_intake.gen_entry[0].u_gate.u_icg`` went from +14.32 to
+2.50 ps, with every cell on the path already SLVT. Hold at FF read
-0.11 ps from ``beat_valid`` into ``u_beat_intake.in_valid``, 0.35 ps worse
than before, where the reference register of the port budgets and the
capture clock had moved by tenths of a picosecond. The stage now hangs each
new load on the net of the nearest buffer below the named driver, which
moved 12 pins of the new cells onto nearer nets. With that, setup at SS
and hold at FF read as below. Why the worst hold at FF rose from +0.24 to
+0.78 ps was not traced.

Results
-------

============================ ================ ================
Figure                       before           after
============================ ================ ================
setup at SS, worst           +5.34 ps         +14.48 ps
setup at SS, total           0.0 ps           0.0 ps
hold at SS, worst            +16.49 ps        +16.48 ps
setup at FF, worst           +154.87 ps       +159.56 ps
hold at FF, worst            +0.24 ps         +0.78 ps
hold at FF, total            0.0 ps           0.0 ps
register clock latency, SS   227.8 ps         227.7 ps
============================ ================ ================

The worst setup path before the change ran from ``rst_n`` into
``u_drain_control.written[2]``, which the change removes. At the five
changed endpoints the stage reads:

============================================ ============== ==============
Endpoint (D pin)                             setup at SS    hold at FF
============================================ ============== ==============
``u_drain_control.slot_free_valid``          +117.18 ps     +72.20 ps
``u_drain_control.slot_free_id[0]``          +134.04 ps     +76.05 ps
``u_drain_control.slot_free_id[1]``          +118.46 ps     +77.83 ps
``u_drain_control.slot_free_id[2]``          +121.78 ps     +54.14 ps
``u_drain_control.slot_free_id[3]``          +124.93 ps     +55.09 ps
============================================ ============== ==============

These are the stage's own figures, timed as the base partition's ECO times
them (one corner a session, its SPEF read before the constraints), and
not sign-off's. The register clock latency is that of the SS view.

The stage added 13 cells and moved none, against a budget of 150 and 300.
Twelve registers and 59 gates were removed. The detailed router counted
no violation on the 83 nets, but the sign-off's routing check finds 22
(below). No threshold voltage swap was needed at either
corner, so the setup and hold steps changed nothing, and no slew,
capacitance or fanout violator was reported.

Sign-off and scan
-----------------

``signoff run --only lock,frozen`` ended in SIGNOFF PARTIAL with both
checks passed. Against the base final database, pins, pin order, outline
and clock tree show no change beyond the twelve removed registers, which
``frozen.except`` lists, and no except entry went unused:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 109 s
           note: clock_tree: frozen.except allows 12 changes

Its figures are 13 cells added, 71 removed, none resized, none moved and
153 nets rerouted, among them the nets of the removed cells.

``make partition-eco-scan-sim`` traced and shifted all eight chains of the
final database (``PASS scan-sim``, 911 cycles, no failure). Chain 1 lost
eight registers and chain 2 four, and the chains hold 5,228 flops, the
longest 655 (limit 700).

``signoff run --only equiv`` proved the final netlist equal to the
patched synthesized netlist (``PASS equiv, 6 of 6 items``, 46 s), with
``scan_en`` and ``scan_mode`` at 0 and the scan outputs not compared, as
the check notes.

``signoff run --only slack,placement`` passed both: slack in 36 of 36
items, every mode at every corner, with setup +14.48 ps and hold
+0.78 ps, the stage's own figures, and placement with 5,150.9 um2 of
cells. Paths through the slot SRAMs rest on their typical-only view and
are estimates, as the check notes.

``signoff run --only routing,antenna,clocks,electrical,structure,crossings``
ended in SIGNOFF FAIL. Clocks, electrical, structure and crossings
passed, and antenna is not applicable in this kit. Routing failed on
corner spacing, 22 times:

.. code-block:: none

   FAIL  routing      5 of 7 items passed, 713 s
           fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt: _08008_ and net4441 at 44.438 124.101 um, ...
           fail rules/Corner_Spacing/M3: 17 in .../routing/violations.txt: _00493_ and net4432 at 47.403 123.870 um, ...

The base database passed the same check in ``partition_signoff_7``.
Twenty of the violations lie at x 38 to 50 um and y 91 to 125 um, around
the new cells, and two near the south edge. Twenty-one of them pair a
net that the stage routed again with a held one, where the detailed
router had reported no violation. The held nets are special wiring during
the ECO's route, and the router evidently does not hold new wires to
corner spacing against them. The last pairs a clock leaf with another
held net beside the new cells (x 44.9 um, y 107.6 um), and was not
traced. This is not fixed. The next step is to route again, as regular
wiring, the held nets that the sign-off lists beside a changed net, or to
hold fewer nets near the new cells, and to run the routing check again.


Not checked
-----------

The stage's path for new flops (a clock leaf of the nearest register
behind the same clock gate, and a place in that register's chain) is not
exercised by this patch, which adds none. It was tried once in the scratch
folder on the base global-route database, with a netlist that had one
flop added behind the drain's copy gate, through the apply step only.
The hold step's swaps are untried for the same reason. The full sign-off
of the ECO was not run. Of its checks, lock, frozen, equiv, slack,
placement, routing, antenna, clocks, electrical, structure and crossings
were run, and the bench, gate-level simulation, mutants, coverage,
power, IR drop, DRC, LVS and the rest were not judged on the changed
layout. The top level was not built on the new views. A constant in a
patched cone would stop the stage, which builds no tie cell, and this
patch has none.
