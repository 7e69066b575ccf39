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
line, spacing, shorts and end-of-line keep-out.
