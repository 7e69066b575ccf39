Partition rebuilt for its sign-off misses
=========================================

The partition was taken again from its floorplan with one change for each
open item of ``partition_signoff_2``:

- routing: the two SRAMs of each stack stand 2.16 um apart. Abutted, the
  upper SRAM's ``rd_out[0]`` lay 48 nm from the lower one's M4 blockage,
  under the 72 nm that M4 asks, and both routes ended on that marker.
- clocks: a clock leaf more than 40 um from its branch buffer gets a copy
  of that buffer among its neighbours, fed from the branch buffer's input.
  The latest port register (``u_drain_control.taken[0]``, 50 ps after the
  mean) sat behind a leaf 100 um from its branch, whose input saw 183 ps
  of slew.
- electrical: the repair after global routing aims 15% under the slew
  limit. The 104 pins over 320 ps hung on one buffer that drove 81
  selects at 375 ps on the extracted layout and below the limit on the
  estimate.
- slack: setup is repaired to 35 ps and hold to 6 ps (5 ps and 3 ps
  before), because sign-off read setup 33 ps and hold 7 ps worse than the
  global route's estimate.

.. code-block:: none

   make partition-handoff

Attempts
--------

A fanout limit for the repairs was tried first and dropped. At 32 the
placement's repair split 265 nets without regard to timing, and detailed
placement read -280 ps, where the kept placement without the limit reads
-52.8 ps (-5.1 ps in ``partition_route_2``, whose SRAMs abutted). At 64,
after the tree, it split 58 nets and the first global route read
-281 ps. Neither was kept, and the slew margin stands in for it.

A hold margin of 12 ps stopped the tree stage's repair at its buffer cap
(RSZ-0060, 6,912 buffers), mostly at the intake's port and scan inputs.
At 6 ps the repair inserted 6,078 buffers, where 3 ps took 1,647.

With the copies of far branches in place, the SRAM clock buffers first
hung on the branch of the SRAM's nearest leaf. SRAM 1's buffer then hung
47 um from a copy in the south and was clocked about 60 ps after the
registers. Its address hold fixes cost setup: the global route read
-90.0 ps from ``rf_grant_bank[3]`` through eight hold buffers to
``u_slot_ram_1`` ``addr_in[3]``. The detailed route was stopped, and each
SRAM's buffer now hangs on the register branch buffer nearest to it
(14.5 to 43.6 um away). The clock tree and the global route were run
again; the placement was kept.

Results
-------

The tree stage took 1,590 s and inserted 5,713 hold buffers, and ended at
-26.2 ps setup and +3.5 ps hold on the placement's estimate. Global route
had no overflow (M3 the fullest at 53.3%). The repair after it ended at
-38.9 ps setup and +1.3 ps hold. The worst setup paths run from
``rst_n`` into the enables of the crossbar's clock gates, whose clock
pins the tree reaches about 170 ps before the registers:

.. code-block:: none

   rst_n (in)  input external delay 450.0            761.5
   u_swizzle_crossbar.gen_port[3].u_gate.u_icg/ENA    966.0  data arrival
   u_swizzle_crossbar.gen_port[3].u_gate.u_icg/CLK   1030.9  (clock)
   library setup time                                -78.7
   slack                                             -38.9

This is the path of the proposal to register ``rst_n`` inside the
partition (signoff/pending, ``rtl-partition-gate-reset``), which has not
been made.

================= ============================ ============================
Detailed route    ``partition_route_2``        ``partition_route_3``
================= ============================ ============================
first pass        15,043 violations            16,740 violations
second pass       2,837                        3,006
third pass        2,258                        2,480
fourth pass       87                           84
later passes      4, 4, 2, then 2              0
time              5,841 s                      6,393 s
================= ============================ ============================

The detailed route ended clean after four passes, so the gap between the
stacked SRAMs removed the two markers that no route could clear before.
The final stage, the GDS and the five views followed. The SS view's
register latency is 247.4 ps (257.2 ps before).

Sign-off
--------

The whole sign-off ran on the final database and GDS with ``--record``
and twelve jobs, in 31 minutes (``partition_signoff_3``).

.. code-block:: none

   signoff run signoff/swizzler_partition.toml -j 12 --record

It ended in SIGNOFF FAIL with 23 checks passed. Routing, electrical and
record failed only because their rows in signoff/pending no longer held
any miss ("nothing fails under the pending row"), so those rows were
removed after the run. Slack and clocks stay open.

============================ ========================== ==========================
Figure                       ``partition_signoff_2``    ``partition_signoff_3``
============================ ========================== ==========================
router markers               2                          0
slew over 320 ps at SS       104 pins, worst 375 ps     none
setup at SS                  -29.7 ps, 45 endpoints     -37.6 ps, 31 endpoints
hold at FF                   -4.2 ps, 7 endpoints       +0.6 ps
port skew at SS              50.5 ps, 17 registers      56.7 ps, 14 registers
clock slew at TT             35.1 ps                    67.5 ps at one pin
IR drop, VDD / VSS           0.49%                      0.44% / 0.34%
power (TT, workload)         34.8 mW                    35.2 mW
cell area                    not read                   5,159 um2
============================ ========================== ==========================

The five worst setup paths run from ``rst_n`` into clock gate enables at
SS. The latest port register is now ``u_beat_intake.credits_owed[3]``,
57 ps after the mean at SS, and the far-branch copies left a clock pin
of ``u_drain_control.first_reg[6]`` at 67.5 ps of slew at TT. Both were
not traced further.

Not checked
-----------

The run was not repeated with the pending list brought up to date, so
its verdict stays FAIL. The 31 failing setup endpoints beyond the five
reported were not read. The top was not rebuilt against these views, and
the project's own checks (flat timing, targets, port stubs) were not run
on them.
