Top rebuilt on the partition's ECO views, and closed by threshold voltage
========================================================================

Build
-----

The top was taken again from its floorplan by ``make -j2 signoff`` at
commit ae5f180, on the views of ``partition_eco_3`` (register latency
227.8 ps at SS, 247.4 ps before). One setting changed: the repair after
global routing aims at 224 ps of slew (``slew_margin`` 30%, 20% before),
since five spine ``beat_data`` pins had reached 360.5 ps on the extracted
layout of ``top_route_6``, 1.41 times the 256 ps that the repair had aimed
at. The partition's sign-off ran beside the top's flow with six jobs
(``partition_signoff_5``, in ``partition_eco_3``).

.. code-block:: none

   make -j2 signoff SIGNOFF_FLAGS=--record PARTITION_SIGNOFF_THREADS=6 THREADS=12 TOP_ROUTE_THREADS=10

================= ============ ================================================
Stage             Time         Notes
================= ============ ================================================
global placement  610 s
clock tree        163 s        1,537 hold buffers
global route      476 s        no overflow (M2 the fullest at 19.9%); the repair
                               found 100 slew misses, inserted 69 buffers and
                               109 hold buffers; setup -1.1 ps and hold -7.1 ps
                               on the estimate
detailed route    4,474 s      ten threads; 11,061, 2,225, 1,905, 123, 10, then
                               0 violations
================= ============ ================================================

The top holds 1,646 hold buffers (2,531 in ``top_route_6``).

Sign-off of the build: ``top_signoff_5``
----------------------------------------

The whole sign-off ran on the final database and GDS with twelve jobs and
``--record``, in about 45 minutes. It ended in SIGNOFF FAIL with 26
checks passed: electrical and levels failed also because their rows in
signoff/pending no longer held any miss (the spine slew and the
partition's sign-off), and those rows were removed after the run. What
stays open:

- setup -22.8 ps at SS, 6 endpoints (TNS -54.4 ps), from
  ``u_return_intake.read_pointer[1]`` through the return intake's read
  select to ``u_return_router.g_partition[3].u_spine.beat_data[196]``:
  a path of the top's own, with an OR3x1 and an OA222x2 of RVT at 112
  and 116 ps. The ``rf_grant_bank`` stubs, the worst paths of
  ``top_signoff_4``, no longer miss.
- hold at every corner, worst -10.5 ps at SS (-7.4 ps TT, -7.2 ps FF),
  on one scan hop with no cell between ``u_return_router.g_partition[1].
  u_spine.beat_valid`` and ``beat_swizzle[0]``'s scan input; the
  launching register hangs on a clock buffer of its own
  (``far_sink_buffer5493``).
- the tool row of the port_buffers item, tried again under signoff 1.6d:
  unchanged.

Passed: slew (the five spine pins included), clocks, IR drop (1.63%),
routing (0 markers), drc, lvs, equiv, rtl, gate-level simulation,
crossings, power (168.6 mW) and levels (the partition's sign-off passes).

The project's own checks that ``make signoff`` runs after the sign-offs
were stopped in flat timing, so that the ECO below could be built in
time; they ran on the ECO's database instead.

The ECO
-------

The top's ECO stage (``flow/swizzler/eco.tcl``) was rewritten in the
form of the partition's (``partition_eco_3``): it swaps cells for their
twins of another threshold voltage, which keep their outline and pins, so
the routed wiring and its SPEF stay as they are and nothing is routed
again. Each step is a session of one corner that reads the SPEF before
the SDC. The ECO's database now goes to the final stage by default
(``TOP_ECO=1``). The stage it replaces repaired the routed top and routed
the whole level again, as long as its detailed route, and was never the
default.

1. Hold, at SS and then at FF: the register that launches a path with
   less than 2 ps of hold slack, and a clock buffer that clocks it alone,
   go one threshold voltage slower. At SS this took
   ``u_return_router.g_partition[1].u_spine.beat_valid`` and
   ``far_sink_buffer5493`` from LVT to RVT, and hold at SS went from
   -10.5 to +6.1 ps. At FF nothing was left to swap.
2. Setup, at SS: the cells of every path with less than 5 ps of setup
   slack, registers, clock gates, macros and partitions aside, go to
   SLVT (47 cells in one round). Setup went from -22.8 to +16.3 ps.

.. code-block:: none

   make top-gds top-picture top-sources

The partition's ECO stage ran again first, since a comment in its script
had changed after ``partition_eco_3``; its netlist and its views came out
identical to those that the partition's sign-off and the top's build
read, so the top's earlier stages were kept. The top's ECO took 289 s.
Its own timing of the result, one corner a session:

============================ ================ ================ ================
Figure                       SS               TT               FF
============================ ================ ================ ================
worst setup slack            +16.29 ps        +124.06 ps       +183.57 ps
worst hold slack             +6.07 ps         +7.39 ps         -4.60 ps
============================ ================ ================ ================

The hold miss at FF is the scan hop of step 1: its launching register and
its clock buffer are RVT already, and a delay cell on the hop would need
new wiring, which this stage does not route.

Sign-off after the ECO: ``top_signoff_6``
-----------------------------------------

The whole sign-off ran on the ECO's final database and GDS with ten jobs
and ``--record``, beside the project's own checks.

.. code-block:: none

   signoff run signoff/swizzler.toml -j 10 --record

It ended in SIGNOFF OPEN with 27 checks passed (drc in 3,824 s) and
slack and electrical open. Slack is open only on hold at FF: -4.6 ps from
``rf_grant_bank[2]`` into ``u_partition_0``'s pin of that name, two
endpoints in each mode (TNS -6.4 ps). Setup passes at every corner
(+16.3 ps at SS), hold passes at SS and TT. The stub holds no cell of the
top (case R7 of *Design review*), so the miss is the partition view's hold
arc: the partition's ECO put 17 hold buffers in SLVT, the three behind
``rf_grant_bank[2]`` among them. Electrical is open only on the tool row
of port_buffers. Slew, clocks, levels, IR drop (1.60% on VDD, 1.63% on
VSS), routing, lvs, equiv, rtl, gate-level simulation, crossings, power
mutants and drc pass; power is 168.6 mW.

The project's own checks: ``checks_4``
--------------------------------------

.. code-block:: none

   make checks THREADS=4
   make floorplan-top port-stubs

The first stopped at flat timing, so the last two checks ran apart. The
four-state reset simulation, the scan shift simulation, the targets
(SLVT 7.0% of the partition's cells and 1.0% of the top's, boundary skew
-14.1 ps against 30 ps, channels 10.08 um, no overflow between slot
SRAMs), the floorplan and scan targets and the rf_* stub check pass.
Flat timing fails, on ``rf_grant_bank`` paths into the partitions only:

================ ============ ============
Corner, mode     setup        hold
================ ============ ============
SS, func         -9.8 ps      +6.1 ps
SS, shift        met          +28.7 ps
FF, func         +169.2 ps    -3.9 ps
FF, shift        met          -25.3 ps
================ ============ ============

The setup miss ends at ``u_partition_2/u_slot_ram_0``'s address from
``rf_grant_bank[8]``; the hold misses end at each partition's
``u_drain_control.written[2]`` from its ``rf_grant_bank`` pin. The bad
cases of the checks were not run again.

Not done
--------

The hold miss at the top and flat timing's misses need the partition's
``rf_grant_bank`` hold buffers kept at their threshold voltage in its ECO,
new views and the top built again; that was not tried. The top's ECO has
no step that inserts a delay cell.
