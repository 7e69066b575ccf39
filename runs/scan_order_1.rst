The top's scan chains ordered by clock gate
===========================================

Of the top's 2,697 hold buffers in ``clean_build_1`` (as in ``rebuild_3``),
``checks/hold_buffers.tcl`` counted 1,815 in front of scan inputs of the
return intake. This record finds their cause, gives the change to the
top's scan stage that removes it, and the top built and signed off with
it (``scan_order_1``).

Cause
-----

A scratch script (not kept in the project) read the final database of ``clean_build_1`` and
followed each scan input of the return intake back through buffers to the
register that drives it, and named the clock net of both registers:

=================================== ======== =============== ========
Hop                                 hops     with a hold     buffers
                                             buffer
=================================== ======== =============== ========
both registers under one clock gate 381      4               5
registers under different gates     1,831    1,814           1,815
=================================== ======== =============== ========

Each of the return intake's eight entries (``g_entry[0]`` to
``g_entry[6]`` and ``input_clk``) has a clock gate of its own, with about
275 registers under each, and the placer lays the entries out bit by bit,
so that ``g_entry[5].stored[100]`` sits beside ``g_entry[0].stored[100]``.
The scan stage ordered each chain's stripe by place alone, and so hopped
from one gate's branch to another at nearly every register. The gated
branches reach their registers at different times, and almost every such
hop needed a buffer for hold. This is the cause that ``rebuild_2`` had
named as likely.

Change
------

The top's scan stage (``flow/swizzler/scan.tcl``) keeps the stripes that
the shared stitching gives (each chain the same registers of the domain,
by place), and orders each stripe by clock gate first: the registers under
one gate are taken together, each group in the order by place as before.
The partition's scan stage, which shares the stitching, is unchanged. The
stage now counts the hops between clock gates: 54 across the top's eight
chains, where nearly every hop of the intake crossed before. The chain
lengths stay 7 x 621 and 64.

Build
-----

The first build from the scan stage left one pin over the slew limit,
on which sign-off's electrical check failed (that run was then stopped) (``u_return_router.g_partition[0].u_spine.beat_reg[7]/D``,
326 ps at SS against 320): the ECO's slew step had already swapped its
driver, ``place3885`` (BUFx3), to SLVT and could do no more. The ECO now
writes the drivers left over the limit and gives each the next buffer
size of its threshold voltage in the step that adds cells, which
legalizes it and routes its nets (``flow/swizzler/eco.tcl``). The same
run showed that revision B's top ECO, had it needed a cell, would have
stopped: it did not run the base ECO's clock slew step, whose list the
step that adds cells reads, nor the route's check and repair loop
(``flow/swizzler_eco/eco.tcl`` now runs both). Revision B's top needed no
ECO in any build so far, so that path had not run.

The top was built again from its scan stage on copies of
``clean_build_1``'s partition, late change and the top's synthesis,
floorplan and grid, whose stamps were unchanged, at the pinned thread
counts:

.. code-block:: none

   make top-gds                                   (scan to GDS, 3,145 s; the ECO again, 357 s)
   make top-picture top-sources
   signoff run signoff/swizzler.toml -j 8 --record
   make top-eco-gds top-eco-picture eco-tb
   signoff run signoff/swizzler_eco.toml -j 8 --record
   make checks checks-eco

================= ============== ==============
Stage             clean_build_1  scan_order_1
================= ============== ==============
scan              37 s           68 s
global placement  181 s          221 s
clock tree        82 s           120 s
global route      219 s          287 s
detailed route    1,817 s        2,222 s
eco               407 s          167 s
================= ============== ==============

================================ ============== ==============
Figure                           clean_build_1  scan_order_1
================================ ============== ==============
hold buffers, clock tree stage   2,516          200
hold buffers, global route       175            70
hold buffers, final              2,697          778
of them before intake scan       1,815          101
inputs (by endpoint)
placed cells (sign-off)          18,836         16,872
wire length (sign-off)           321,725 um     317,099 um
cell area (sign-off)             3,098.4 um2    2,907.0 um2
clock slew at TT (sign-off)      52.7 ps        41.9 ps
global-route wire length         362,417 um     357,229 um
setup at SS, detailed route      -20.08 ps      -53.89 ps
hold at SS, detailed route       -11.46 ps      +22.84 ps
ECO swaps to SLVT for setup      82             76
ECO hold delay cells             3              0
ECO buffers one size up for slew 0              1
================================ ============== ==============

The same scratch script on the new final database: 2,213 scan hops into
the return intake, 2,176 of them under one clock gate (69 with a hold
buffer) and 37 between gates (36 with one).

Sign-off and own checks
-----------------------

``top_signoff_10`` ran the whole sign-off of the new base top (final of
``scan_order_1``, at 1905d63) in 1,528 s with eight jobs: SIGNOFF OPEN,
27 checks passed, electrical open on the port_buffers tool row alone (12
of 13 items; the slew item that the first build failed now passes):

============================ ==================== =====================
Figure                       Limit                ``top_signoff_10``
============================ ==================== =====================
setup at SS                  at least 0           +5.10 ps
hold at SS, at FF            at least 0           +27.74 ps, +0.67 ps
clock slew at TT             at most 60 ps        41.9 ps
IR drop, worst rail          at most 2%           1.60%
power                        none                 168.7 mW
============================ ==================== =====================

Revision B's top was then timed on the late change's partition views
(``top_eco_b_4``): every corner and mode met setup, hold, slew and
capacitance (setup +5.10 ps and hold +27.74 ps at SS, hold +2.96 ps at FF
in the functional mode, +0.78 ps at FF in shift), so no top ECO ran.
``top_eco_signoff_3`` ran its whole sign-off: SIGNOFF OPEN, 28 checks
passed, levels among them, electrical open on the tool row alone; IR
drop 1.60% on the worst rail, clock slew 41.9 ps, power 168.5 mW.

``checks_10`` (``make checks``) passed every check on the new base top:

================ ============ ============
Corner, mode     setup        hold
================ ============ ============
SS, func         +5.1 ps      +20.1 ps
SS, shift        +4,862.7 ps  +28.7 ps
FF, func         +188.5 ps    +0.7 ps
FF, shift        +5,256.9 ps  +6.1 ps
================ ============ ============

Every loaded net was annotated. Flat timing lists three pins over the
slew limit inside partition 0 (``hold10561/A`` 336.9 ps,
``hold11124/A`` 335.9 ps, ``hold11142/A`` 326.2 ps at SS), against two
in ``checks_9``: the partition's first cells on inputs whose top-side
wire ends under 320 ps, as before. The targets read SLVT 7.0% in the
partition and 1.1% in the top, channels 10.08 um and boundary skew
-11.0 ps (-8.7 ps before). ``checks_eco_3`` (``make
checks-eco``) passed every check on revision B: setup +5.1 ps and hold
+20.0 ps at SS and +0.8 ps at FF in the functional mode, +6.1 ps at FF in
shift, every loaded net annotated, the same three slews, SLVT 6.9% in the
partition and 1.1% in the top, boundary skew -11.1 ps.

``handoff_5`` (``make -j3 handoff``) built both revisions' views again on
the new tops. The base top's timing at hand-off reads +5.10 ps of setup
and +27.74 ps of hold at SS in the functional mode, +0.66 ps of hold at
FF, and -1.22 ps of hold in shift at FF at the ``rf_grant_bank[2]`` pins
of partitions 0 and 1 (-1.08 ps in ``handoff_3``), the view's pessimism
that *Integration notes* explains; revision B reads +1.08 ps there. The
vectorless drop of the top fell from 2.31% to 2.16% on VDD, and the
global-route usage from 11.97% to 11.79%. The maps in doc/images were
drawn again from this run.

CI
--

``.ci/run`` ran once on a clean clone of 61c529c with an empty HOME and a
bare PATH, alone on the machine: 11 steps passed, none failed, in 868 s.
