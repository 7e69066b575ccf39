Design review
=============

The architecture was reviewed by reading, against the requirements, before
any design work. The review worked concrete cases through ordinary
operation, limits, errors and mode changes, and recomputed the budgets.
Each finding has a failing case, and the fix is now part of
*Specification* and *Interface*. Identifiers are those of the
specification.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slot 3 completes while a partial beat for slot 5 has just read
       SRAM 1. In the next cycle the beat needs SRAM 1 for its write and
       the drain needs it for its first read, so one of them loses data.
     - serious
     - The merge issues no new read from the cycle in which a drain is
       selected, and the drain's first read waits until the merge's write
       stage is empty. The pipeline model later extended the block to the
       writes of full beats.
     - ``test=merge``, merge pipeline model
   * - R2
     - The register file grants ports 0, 1 and 3 but not port 2. If any
       grant advanced the shared read-ahead, port 2 would lose row 1. If
       all four grants were needed, the other ports would write row 0
       twice.
     - serious
     - A port transfers on its own valid and grant. Its output register
       takes the read-ahead row on its own grant and keeps a taken flag,
       and the SRAMs read the next row only when every port has taken the
       current one. S1 later widened the load condition.
     - ``test=grants``
   * - R3
     - With ``ce_in`` driven by the grant, a cycle without a grant leaves
       ``rd_out`` undefined, and the next grant loads X into the output
       registers.
     - serious
     - The drain holds ``ce_in`` high while it owns the SRAMs, and the
       grants steer only ``addr_in``. The project's SRAM model drives X
       on ``rd_out`` after a write or an idle cycle.
     - ``test=grants`` on RTL, and on both netlists in sign-off's
       gate-level simulation
   * - R4
     - A core reset alone, while the texture unit holds three credits,
       leaves it with 8 + 3 credits after reset. Three beats find no FIFO
       entry, and an old return for tag 3 lands in a new gather's
       context.
     - serious
     - ``rst_n`` is asserted with the reset of the texture unit's and
       register file's sides of their interfaces, and the credits are
       returned one per cycle after reset.
     - ``test=core_reset``
   * - R5
     - A repeated return for tag 12, already finished, reads the old
       context, frees tag 12 a second time and completes a slot that holds
       no gather.
     - serious
     - A 64-bit live-tag vector in ``return_router``. A beat for a dead
       tag is dropped, its credit is returned and DEAD_TAG is set.
     - ``test=dead_tag``
   * - R6
     - A slot's completion state sits behind a clock gate that only a
       merge write to that slot opens. The synchronous reset never reaches
       it, and after reset the slot may drain stale data.
     - serious
     - The ``clock_gate`` wrapper ORs the synchronized reset into the
       gate's enable.
     - four-state reset simulation (``make xcheck``, run ``checks_1``),
       which also fails on the gate without the reset in its enable
       (``make xcheck-bad``), and gate-level simulation from random starts
       in sign-off (``partition_signoff_2``). Mutants that remove the reset
       term from a gate survive, because no register behind a gate has a
       reset in the present RTL, and no port value changes (``mutants_2``).
   * - R7
     - With the partitions' south edges on the die's edge, their south
       pins have no open side inside the die, and the top owns only M7
       above the partitions. None of the 4,416 write-port and grant ports
       can be routed.
     - serious
     - The partitions stand 5 um above the die's south edge. Each top pin
       is placed by query directly below its partition pin, on the same
       layer and track, and joined to it by a straight stub.
     - the top's detailed route (``top_route_3``, no marker on an
       ``rf_*`` net; ``top_route_4`` and ``top_route_6``, no marker at
       all), the floorplan check (``make floorplan-top``), and ``make
       port-stubs``, which finds each stub joined to one partition pin with
       a buffer behind it (``checks_2``, ``checks_3``)
   * - R8
     - The partition had no pin to return beat credits, so each partition
       would stop after its first queue of beats. Pins are frozen before
       the late change, so the pin must exist in the base.
     - minor
     - ``beat_credit`` on the north edge, one pulse for each entry that
       leaves ``beat_intake``.
     - ``test=workload``
   * - R9
     - Two Gather4s for sub-partition 0 back to back. While partition 0
       holds its merge for the first drain, its queue fills and the
       in-order return FIFO stops the beats for the other partitions.
       32 beats take 37 cycles.
     - minor
     - The beat queue holds eight beats, and the throughput target is
       stated for returns spread over the partitions as the sub-partitions
       issue in turn. The in-order FIFO is kept. One partition alone
       sustains about 16 beats in 22 cycles.
     - ``test=workload``, both figures
   * - R10
     - The top's named registers come to about 2,940 flops, so four
       chains would average 735 flops, over the limit of 700.
     - minor
     - The top has at least six ``clk`` chains (seven are planned) and
       one ``pclk`` chain. Each level's chain count is set from its
       synthesized flop count.
     - scan shift simulation (``make scan-sim``), which reports each
       chain's length, and the floorplan check's chain trace

Second review
-------------

A second review found five further cases.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 29 18 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The register file grants only ports whose valid is high. A port
       that ran ahead takes and writes the next row, becomes empty, and
       could load the following row only on its own grant, which never
       comes. The drain keeps the SRAMs forever.
     - serious
     - A port loads when it has not taken the current row and is either
       empty or granted. The same condition drives the taken flags and
       ``addr_in``, including row 0 of the next slot.
     - ``test=grants`` (grants only to valid ports), merge pipeline model
     - fixed in the RTL
   * - S2
     - The initial texture credits are lost if the texture unit leaves
       reset later than the block.
     - serious
     - The initial credits start only after ``tex_req_ready`` has first
       been seen high. The texture unit holds ``tex_req_ready`` low in
       reset.
     - ``test=core_reset``, slot protocol model
     - fixed
   * - S3
     - The last-beat flag was undefined for out-of-order returns and for a
       sub-request with no active lanes, so a tag could be freed early or
       not at all.
     - serious
     - Every sub-request, including one with no active lanes, ends with
       exactly one flagged beat, which is the last beat sent for its tag.
     - ``test=merge``, ``test=exhaustion``
     - fixed in the specification
   * - S4
     - The top's IR check had no figure for the partitions' current.
     - minor
     - Sign-off's power check adds each hardened block's power from its
       own run at its instance by default. The top's IR run must be seen
       to carry it.
     - the top's IR run (``top_signoff_2``), which counts each partition
       with the 34.83 mW of its own run (155.6 mW in the macros and
       partitions of 167.7 mW), read 13.3% against 2%. With a bump row
       over the spine and denser spine straps, the top's IR run counts
       each partition with 35.2 mW and reads 1.60% on VDD and 1.63% on
       VSS (``top_signoff_4``).
     - carried and met
   * - S5
     - The write order of two gathers to the same register was open.
     - minor
     - Gathers write in any order. The issue stage must not send a
       gather whose destination registers overlap those of an unfinished
       gather of the same warp.
     - ``test=merge``, whose issue model keeps the rule and checks each
       gather's writes on their own
     - settled in the specification

Checked without a fault
-----------------------

The first review also worked these through and found no fault: same-row
forwarding, the one-cycle wait for a busy SRAM, the 11-cycle latency path,
context reads and tag freeing, completion of offset-array gathers by their
last-beat flags, all 64 tags in flight, every slot of one partition busy,
APB access during a core reset, scan shift past the reset synchronizers,
the partition outline of about 115 by 173 um, channel area and routing,
grant-to-SRAM and ``rd_out``-to-``wd_in`` timing, the spine fan-out,
boundary hold at the fast corner, the IR split and the channel width
between partitions.
