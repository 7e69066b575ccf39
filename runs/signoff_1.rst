make signoff, end to end
========================

``make signoff`` ran for the first time from start to end, at commit
ef03100, with the partition's sign-off beside the top's flow:

.. code-block:: none

   make -j2 signoff SIGNOFF_FLAGS=--record PARTITION_SIGNOFF_THREADS=4 THREADS=12

The partition's stages were up to date (their inputs had not changed
since ``partition_route_3``), so make kept them and their views, and went
on to the partition's sign-off. The top was built from its floorplan to
GDS (``top_route_6``), and the top's sign-off and the project's own checks
followed. The target ended in failure, as it should while misses stand:
the top's sign-off ended in FAIL and flat timing failed. A build from an
empty folder would run the partition's stages as well, which this run did
not do.

Partition: ``partition_signoff_4``
----------------------------------

The same final database as ``partition_signoff_3``, with four jobs, in
about an hour beside the top's flow. SIGNOFF OPEN, 25 checks passed, slack
and clocks open, every figure as in ``partition_signoff_3``: setup
-37.6 ps at SS (``rst_n`` into ``u_beat_intake.gen_entry[0]``'s clock gate
enable, 31 endpoints), hold +0.6 ps, port skew 56.7 ps against 44.65 ps,
one clock pin at 67.5 ps of slew at TT, IR 0.44%, 35.2 mW.

Top: ``top_signoff_3`` and ``top_signoff_4``
--------------------------------------------

``top_signoff_3`` ran in the make target with twelve jobs (about an hour,
drc the longest at 2,981 s). It ended in SIGNOFF FAIL with 24 checks
passed: clocks and ir failed only because their rows in signoff/pending no
longer held a miss, and slack, electrical and levels were open. The rows
of clocks and ir were then removed, the rows of slack and electrical given
the new figures, and the whole sign-off run again with ten jobs and
``--record`` (``top_signoff_4``), in about 54 minutes: SIGNOFF OPEN with 26
checks passed, and slack, electrical and levels open, with the same
figures.

=============================== ========================== ==========================
Figure                          ``top_signoff_2``          ``top_signoff_4``
=============================== ========================== ==========================
setup at SS                     -59.3 ps, 13 endpoints     -15.8 ps, 15 endpoints,
                                                           TNS -124.8 ps
hold, worst corner              -17.5 ps at FF             +5.8 ps at FF
clock slew at TT                119.9 ps at one pin        passes
slew over 320 ps at SS          15 pins, worst 410 ps      5 pins, worst 360.5 ps
IR drop, VDD / VSS              13.26 / 12.42%             1.60 / 1.63%
power                           167.7 mW                   168.2 mW
cell area                       3,179.5 um2                3,007.8 um2
wire                            329,530 um                 322,580 um
router markers                  0                          0
=============================== ========================== ==========================

The worst setup paths start at ``rf_grant_bank`` ports and end at the
pins of partitions 2 and 3. These nets hold no cell of the top: the path
is the top's 330 ps budget, counted from the mean arrival at its
registers (464.3 ps at SS), against the partition's clock pin (159.6 ps)
and its view's setup arc (246.5 ps). The port_buffers item still lists
the 4,384 rf_* stubs under signoff 1.6d; it stays a tool row.

Project checks: ``checks_3``
----------------------------

``make checks`` ran in the target, and each bad case afterwards:

.. code-block:: none

   make -k port-stubs-bad floorplan-top-bad xcheck-bad targets-bad scan-sim-bad \
     flat-timing-bad top-sources-bad

============================ ======== =============================================
Check                        Result   Figures
============================ ======== =============================================
four-state reset simulation  pass     no control output unknown after reset
xcheck bad cases             fail     both, as in ``checks_2``
scan shift                   pass     partition 8 chains, top 40 chains
scan shift bad case          fail     chain 2 ends at ``scan_out[5]``
targets                      pass     see below
targets bad case             fail     channel 10.08 um against a limit of 8 um
flat timing                  fail     setup -59.4 ps at SS func, see below
flat timing bad case         fail     on hold, with the bad case's hold
                                      uncertainty (and the real setup miss)
floorplan, top               pass     29 of 29 targets, chains 7 x 621 and 64
floorplan, top, bad case     fail     9 of 29 targets
port stubs                   pass     4,416 rf_* ports, each one stub to a
                                      partition pin that meets one buffer
port stubs bad case          fail     8 of 4,416 stubs
feed points (top-sources)    pass     60 VDD and 60 VSS points, as the grid's
feed points bad case         fail     one VDD point moved
============================ ======== =============================================

Because the design's own setup miss fails flat timing as well, the bad
case must now name a hold miss (``EXPECT="hold -"`` in flow/checks.mk,
where it was "negative slack"). It was run again after that change and
failed on hold, as it should.

Flat timing read both levels' final netlists and SPEFs, one session per
corner and mode, with every loaded net annotated:

====== ====== ============ ============ ====================
Corner Mode   Setup (ps)   Hold (ps)    ``checks_2``
====== ====== ============ ============ ====================
SS     func   -59.4        13.3         -59.3 / -16.1
SS     shift  4,584.8      30.4         4,821.8 / 22.6
FF     func   164.5        0.6          149.6 / -7.0
FF     shift  4,923.2      7.9          5,183.5 / -18.4
====== ====== ============ ============ ====================

The worst flat path runs from ``rf_grant_bank[14]`` through four hold
buffers and the grant logic of partition 3 into ``u_slot_ram_2``'s
``addr_in[4]``: 496 ps inside the partition, against a capture clock at
the SRAM that the partition's tree reaches after six delay buffers. In
flat timing the input budget counts from the mean arrival over the
registers of both levels, and the partition's own paths are timed with
their derates, so it reads 44 ps worse than the top's sign-off against
the partition's view. A trial of the partition's sign-off (``--only
slack``, own folder) with ``rst_n``'s budget at 350 ps in place of 450 ps
showed the same path family as the partition's next miss: -30.4 ps from
``rf_grant_bank[2]`` into ``u_slot_ram_2`` ``addr_in[4]``, 19 endpoints.

The targets script measured the boundary skew at -15.7 ps (partition 2's
registers at 418.2 ps, the top's mean at 433.9 ps), within 30 ps, the
partitions' clock pins at 170.8 to 182.3 ps, and SLVT shares of 6.7% in
the partition and 0.7% in the top.

Not checked
-----------

The partition's flow stages did not run, so this is not yet a build from
an empty folder. No ECO was run on either level. The rf_grant paths of
the partition were not repaired, and the budget split of ``rst_n`` was
only tried in the sign-off's timing, not built.
