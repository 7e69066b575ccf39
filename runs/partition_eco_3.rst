Partition ECO by threshold voltage
==================================

The partition's routed database from ``partition_route_3`` was closed by
an ECO stage (``flow/swizzler_partition/eco.tcl``) that swaps cells for
their twins of another threshold voltage and moves three clock sinks, and
routes only the three clock nets that those moves change. The final
stage now takes the ECO's database by default (``PARTITION_ECO=1``).

.. code-block:: none

   make partition-handoff partition-picture

Timing as sign-off reads it
---------------------------

The flow's own timing on the routed database read -24.8 ps of setup at SS
where sign-off read -37.6 ps, in a session of one corner and with the same
SPEF. The data paths were the same to the picosecond; the input delays
were not. An SDC that counts its budgets from the mean clock arrival
(``at_mean_arrival``) picks the register nearest the mean when it is
read. The flow's stages read the SDC before any parasitics, so the
choice was made on the tree without wires: a register 12.7 ps earlier
than the one that sign-off picks on the extracted layout. With both
corners in one session, hold read -8.0 ps where sign-off read +0.6 ps.
The ECO's sessions therefore hold one corner each and read the SPEF
before the SDC; they then matched sign-off exactly (-37.57 ps, TNS
-529.6 ps at SS; +0.59 ps of hold at FF).

The flow's stages up to the detailed route still read the SDC first.
Changing that in ``flow/common/setup.tcl`` would run every stage of both
levels again, and it was not done here.

What the ECO does
-----------------

Each step runs in an OpenROAD session of its own.

1. The routed database is extracted (with the kit's via resistances).
2. At SS, on that SPEF:

   - the 28 clock gates and the 10 delay buffers at the root of the
     register tree go to SLVT. The worst paths ran from ``rst_n`` into
     clock gate enables: the tree clocks the gates about 170 ps before
     the registers, and an RVT gate asked 87 ps of setup of an enable
     with 171 ps of slew. The delay buffers keep the free registers
     beside the gated ones, whose gates now pass the clock sooner. Both
     move the mean clock arrival about 20 ps earlier. Setup went from
     -37.6 to -25.2 ps.
   - each port register clocked more than 38 ps after the mean gets its
     leaf buffer in SLVT, or the branch buffer above once the leaf is
     (16 buffers in two rounds). The registers behind the copy of a far
     branch at y = 51 um, which served leaves at y = 5 and y = 97 um,
     read 57.8 ps.
   - the cells of every path with less than 5 ps of setup slack go to
     SLVT, registers, clock gates and SRAMs aside, until none is left
     (45 cells in three rounds). Setup then read +8.1 ps.
   - a register more than 40 um from its clock buffer moves to the
     nearest buffer on the same net as its own, when that one is at most
     half as far: ``u_drain_control.first_reg[6]`` (51.7 um, 67.5 ps of
     clock slew at TT) and ``port_select[10]`` and ``[11]``.

3. The three clock nets with moved pins are routed alone, every other
   net held as special wiring (98 to 129 s with eight threads, no
   marker), and spliced onto the database.
4. The result is extracted again and timed at SS, TT and FF.

A threshold voltage twin keeps the outline and the pins, so the swaps
need no new wiring: the legalization compares footprints without the
threshold voltage, and no net of a swapped cell is routed again.

Attempts
--------

Two earlier forms of the stage were tried outside the build folder and
dropped.

- ``repair_timing -setup`` on the routed database crashed in the global
  router's callbacks (signal 11 in ``GlobalRouter::getPinGridPositions``
  and ``addDirtyNet``) without a global route in the session, and with
  the placement's estimate too. With a global route in the session it
  ran, but only sizes and threshold voltages kept the SPEF usable:
  after any edit of a net the estimator stopped with EST-0104.
- Sizing and threshold voltages by ``repair_timing`` (23 cells), a
  buffer beside the driver of each clock gate enable driven from more
  than 20 um (27 buffers) and moves of far clock loads, with 160 nets
  routed again: the estimate read -29.9 ps before the buffers, and the
  routed result -48.9 ps of setup and -31.4 ps of hold at FF. The
  resized cells' nets came back longer (an 85 ps stage where a buffer
  had moved), and moving two leaf buffers to an earlier branch let
  ``u_beat_intake.write_pointer[0]`` launch 30 ps sooner into the scan
  input of ``u_drain_control.first_reg[2]``, whose own clock pin hangs
  50 um from its buffer.
- The clock gates in SLVT alone moved the mean 16 ps earlier, and the
  free port registers read up to 61 ps after it; the gated trees' root
  buffers in RVT gave back half of that and cost setup (-17.7 ps).

Results
-------

The stage ran in ``make partition-handoff partition-picture`` in 507 s
(setup step 104 s, route 129 s), then the final stage, the GDS and the
five views. The SS view's register latency is 227.8 ps (247.4 ps before
the ECO). The stage's own timing on the routed result, one corner a
session:

============================ ================ ================ ================
Figure                       SS               TT               FF
============================ ================ ================ ================
worst setup slack            +7.69 ps         +107.46 ps       +154.87 ps
worst hold slack             +16.49 ps        +7.21 ps         +0.24 ps
most clock slew              41.8 ps          36.3 ps          34.1 ps
latest port register         41.5 ps          40.2 ps          under 40 ps
============================ ================ ================ ================

Sign-off
--------

The first sign-off run on the ECO's final database was the one inside
``make -j2 signoff`` (``partition_signoff_5``, six jobs beside the top's
flow). It ended in SIGNOFF FAIL with 25 checks passed, and slack and
clocks failed only because their rows in signoff/pending no longer held
any miss. Those rows were removed, with the proposal to register
``rst_n`` in the RTL (``rtl-partition-gate-reset``), which the ECO made
unnecessary, and the run was repeated with five jobs beside the top's
detailed route (``partition_signoff_6``, 3,041 s):

.. code-block:: none

   signoff run signoff/swizzler_partition.toml -j 5 --record

It ended in **SIGNOFF PASS**, 27 checks passed, none open.

============================ ========================== ==========================
Figure                       ``partition_signoff_4``    ``partition_signoff_6``
============================ ========================== ==========================
setup at SS                  -37.6 ps, 31 endpoints     +7.7 ps
hold at FF                   +0.6 ps                    +0.2 ps
port skew at SS              56.7 ps (limit 44.65)      41.5 ps
clock slew at TT             67.5 ps (limit 60)         36.3 ps
register clock latency, SS   276.6 ps                   256.8 ps
IR drop                      0.44%                      0.44%
power (TT, workload)         35.2 mW                    35.3 mW
router markers, drc          0, pass                    0, pass
============================ ========================== ==========================

Not checked
-----------

The SLVT share after the ECO, 7.0% of the partition's cells, and flat
timing across both levels were read later, in ``checks_4`` (record
``top_route_7``). Flat timing misses on ``rf_grant_bank`` paths into the
partitions: the ECO put 17 hold buffers in SLVT, among them the three
behind ``rf_grant_bank[2]``, which left the partition's hold at +0.2 ps
and shortened its view's hold arc, and the top then misses hold at FF on
two of those stubs (``top_signoff_6``). A setup repair that leaves hold
buffers at their threshold voltage was not tried. The flow's stages
before the ECO still read the SDC before any parasitics.
