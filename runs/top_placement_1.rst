Top-level placement with the partition's placement views
=========================================================

The top level ``swizzler`` was taken through its flow to detailed placement
at the slow corner, with four threads. The four partitions are abstracts and
timing views written from the partition's detailed placement, so clocks are
ideal on both sides of the boundary. The run showed that the floorplan holds
the top's logic with room to spare, and that the top needs no RTL change for
placement.

Commands
--------

.. code-block:: none

   make partition-views top-report TOP_THREADS=4
   signoff run signoff/swizzler.toml --early build/swizzler/layout/detail_place.odb -j 4 --out build/signoff/swizzler.early

Synthesis
---------

Yosys (through ORFS, ``CORNER=WC``, SLVT and ``DFFHQx4`` barred, the partition
a black box) gave 12,510 standard cells in 1,979 um2, against the
specification's estimate of 12,000 cells and 1,710 um2. Of these, 4,414 are
flops (4,410 ``DFFHQNx1`` and the four asynchronous flops of the two reset
synchronizers) and 18 are clock gates.

Unconstrained tied outputs
--------------------------

The first run stopped after global placement::

   Error: global_place.tcl, 13 unconstrained endpoints:
   Warning: There are 32 unconstrained endpoints.

The 32 endpoints are the ports ``rf_wr_reg`` bits 0, 1, 8, 9, 16, 17, 24 and
25 of each partition. Inside the partition these bits are driven from a
``TIELOx1`` through a buffer, and ``write_timing_model`` writes such a pin
with no arc at all, so the top's port has neither an arrival nor a constant.
The view script now traces each output of the partition to its driver and,
where that is a tie cell, gives the pin its constant as a Liberty
``function``. The top's timer propagates the constant and the endpoints are
no longer reported.

Floorplan
---------

The outline follows the partition's abstract (117.072 by 175.5 um) rather
than the specification's first estimate, which widens the die.

================================ ============== ===================
Figure                           estimate       this run
================================ ============== ===================
die (um)                         500 x 222      507.744 x 224.640
gap between partitions           10 um          10.08 um
partition lift                   5 um           5.04 um
spine height                     44.5 um        44.10 um
================================ ============== ===================

The partitions are placed with ``place_macro`` in their planned orientation
(R0), at x = 4.608, 131.760, 258.912 and 386.064 um. A script found all 5,836
partition signal pins on the top's track grid. The context SRAMs stand either
side of the return intake with their pins facing it, and the 4,416 write-port
and grant pins lie directly below their partition pins.

Results
-------

================================= ==========================
Figure                            detailed placement
================================= ==========================
cells (without taps)              13,939
flops (SDFHx1, LVT)               4,410, and 4 kept off scan
buffers                           2,129 (417 at ports)
cell area                         2,499 um2
utilization (core)                76.4%
cell area over the spine's rows   11.7%
LVT / RVT / SLVT cells            47.7% / 52.3% / 0%
setup WNS, TNS (slow, ideal)      +37.5 ps, 0 ps
hold WNS (slow, ideal)            +12.2 ps
global placement congestion       1.156 (overflow 0.10)
================================= ==========================

From the report at the slow corner::

   37.5     0  rf_grant_bank[3]                  u_partition_0/rf_grant_bank[3]
   96.2     9  u_return_intake.read_pointer[0]   u_return_router.g_partition[0].u_spine.beat_data[153]

The worst paths are the grants, which run from the south pins straight into
the partitions. Their slack is set by the partition's view, which asks for
497 ps of setup at the pin. The worst path inside the top is the beat from
the return FIFO's read pointer across the spine to partition 0's bank, with
96 ps to spare.

The scan stage built seven ``clk`` chains of 621 flops and the ``pclk`` chain
(chain 39) of 63 flops. The four reset synchronizer flops stay off the chains,
because no ASAP7 scan flop has an asynchronous reset.

The early run of the sign-off command passed all five of its checks (lock,
placement taps, exceptions, constrained and sdc) and gave SIGNOFF PARTIAL.

Run time
--------

The partition views took about 25 s a corner, the floorplan 21 s, the power
grid 22 s, scan 134 s, global placement 176 s, detailed placement 33 s and
the timing report 22 s, on a loaded machine.

Not checked
-----------

Clocks are ideal, and the partitions' views come from their placement, so
their timing and the clock latency at their pins are estimates. Their
``max_clock_tree_path`` comes from a database without a tree and must not be
used to balance the top's tree. No global route was run, so routing overflow
and DRC are not known. Hold is at the slow corner only, and IR drop was not
run. The floorplan target check in ``checks/`` does not yet run on the top.
