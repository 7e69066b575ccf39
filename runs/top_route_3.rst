Top level on the routed partition's views
=========================================

The top was rebuilt from synthesis on the hand-off views of the routed
partition (``partition_route_2``), written one corner a session from an
SDC without a driving cell. The slow view states an insertion delay of
202.5 ps (min 142.1 ps) at the partition's ``clk`` pin. Two changes went
in with it. The issue intake's head and skid registers load by enable
instead of behind clock gates (an RTL change after freeze). The second
global route runs pin access again.

.. code-block:: none

   make top-detail-route PARTITION_ECO=0 TOP_THREADS=6 TOP_ROUTE_THREADS=8

Results
-------

The top's testbench, coverage and mutants were run on the changed RTL
before the rebuild (``signoff run signoff/swizzler.toml --only
lock,design,bench,coverage,mutants -j 5``). All 16 bench items and the
coverage passed, and the mutants caught 29 of 30 and 19 of 20 in control
logic. The survivors were #20 (``ram_enable[3]`` of a slot SRAM stuck at
1, which adds idle reads) and #98 (the inverted ``read_start`` condition
of the INSPECT tag capture).

Before the RTL change, a global route on the same views missed setup by
134.3 ps at ``u_issue_intake.u_skid_gate.u_icg/ENA``. The enable follows
``issue_valid``, which arrives 400 ps after the mean clock, and the gate
sat near the root of a 400 ps tree. Repair could not move it. That run
was stopped before detailed route.

================================ ============== ==============
Stage                            setup (ps)     hold (ps)
================================ ============== ==============
clock tree, after repair         +4.5           +8.1
global route, before repair      -107.1         -31.8
global route, after repair       -14.6          -3.2
================================ ============== ==============

The worst path after global route runs from
``u_request_splitter.active`` through four hold buffers and a BUFx24 that
drives 88 loads, to the load enable of ``u_issue_intake.skid_data``. The
worst hold paths end at ``u_partition_2/rf_grant_bank[0..3]`` (-3.2 ps).
Global route had no overflow on any layer, with M2 the fullest at 18%.

The tree builder put the partitions' registers within 30 ps of the top's
registers beside them. On the global route's parasitics, they stand at
-43, -25, -20 and -11 ps from the spine banks above partitions 0 to 3.

================ ==========================================================
Detailed route   violations after each pass
================ ==========================================================
passes 1 to 9    9,096, 1,608, 1,215, 154, 113, 112, 105, 105, 95
================ ==========================================================

The 95 left after the ninth pass lie on M4 (92) and M2/M3 (3): end of
line, spacing, shorts and end-of-line keep-out. At the fifth pass, 100 of
the 112 markers paired a west-edge signal pin on M4 (``issue_data``,
``apb_prdata``, ``scan_in``, ``pclk`` and the gated scan outputs) with a
VDD shape at x = 0.44 to 0.54 um, only about 0.06 um past the pins' ends
at 0.384 um. The router cannot move either, so these need the west pins
shortened or the first M5 strap's vias moved off the edge. None of the
markers was on an ``rf_*`` net.

The tenth pass worked in guide tiles. One tile in its first tenth ran for
96 minutes on a single thread, and the pass ended with 78 violations. The
eleventh pass, again in guide tiles, had not reached its first tenth after
ten minutes. Meanwhile a second route of the same global route was started
with the passes bounded at nine (``-droute_end_iter 8``) and 13 threads. A
run of it bounded at ten, with 11 threads, had matched the first route's
counts exactly through its first three passes, and was stopped. The flow
now bounds the top's route at nine passes.
