Protocol models
===============

The ordering and replay rules of the swizzler are checked by two Murphi
models in ``protocol/``. ``slot_protocol.m`` follows gathers at message level
through the splitter, the texture unit, the return FIFO, the router and one
partition. ``merge_pipeline.m`` follows one partition's merge and drain cycle
by cycle, with its SRAM macros, write ports and grants. Both are checked with
rumur, whose C output is compiled with ``-O2 -mcx16`` and run on two threads.
``make model`` at the top calls ``make -C protocol``, which runs every
configuration that must pass. ``make -C protocol counterexamples`` runs the
rejected rules and requires each to raise its own error. Neither runs in CI.

A run that is not decided within 300 s fails, as does any error. Idle fields
(empty queue entries, free tags, free slots, the drain's copy while it is
idle) are left undefined, so that a stale value can neither be read nor
multiply the states.

Slot protocol model
-------------------

The model contains these agents and messages:

================= ==================================================================
Agent             Messages and state
================= ==================================================================
splitter          issue of a plain Gather4 (one sub-request) or an offset-array
                  gather (one sub-request per texel), slot and tag allocation,
                  context write
texture unit      sub-requests it holds, partial beats and one last beat per
                  sub-request, texture credits, one repeated return for a free tag
return FIFO       in-order entries, one texture credit returned per entry leaving
router            live-tag check, context read, tag free on the last beat,
                  partition credits
partition         beat queue, partition credits, completion count per slot, drain
                  start and end, the slot-free pulse to the top
core reset        asserted at any point, with the texture unit's side reset with it,
                  and released later
================= ==================================================================

A message that its receiver does not expect in its state is an error: a beat
for a slot that is complete or draining, a slot-free pulse for a slot the top
holds free, a return that finds no FIFO entry, a credit beyond the FIFO or
queue depth, or a sub-request for a tag the texture unit still holds. Nothing
moves while the core is in reset. Once it is released, the block returns its
texture and partition credits one at a time.

Ownership is checked through a generation bit per slot and per tag, kept
beside the model and toggled at each allocation. A beat must carry the
generation of its tag and of its slot. A slot may complete only when none of
its sub-requests is outstanding, and may be freed only when none of its tags
is live. With the late change, a beat merged into the slot under drain is
an error, since no row of that slot is drained before the drain ends. The
merge rule waits for the drain to end, so this check holds by that rule.
Credits are conserved (held, queued and in flight add up to at most
the depth). Deadlock is checked as a liveness property: from every reachable
state, a state can be reached in which every gather has completed and drained,
every tag is free and the reset has been used.

Sizes are 3 tags, 2 slots, 2 texels (an offset-array gather sends 2
sub-requests), 2 texture credits, 2 partition credits, and one core reset.
With 3 tags a plain and an offset-array gather are in flight together and a
freed tag is reused while the other gather is still returning. Two slots let
a slot be drained and reused while the other fills. Two credits let a return
wait in the FIFO behind another, which is where a reset or a reused tag meets
an old return.

The model leaves out the write ports, the data and the lane masks (covered by
the merge pipeline model), more than one partition (the router treats each
partition alike), and the APB registers. A non-last beat is sent at most once
per sub-request. The repeated return is sent only for a tag that stays free
until the router has dropped it, because a repeat that arrives after the tag
has been allocated again cannot be told from a return of the new sub-request.
The interface specification forbids both.

Merge pipeline model
--------------------

Each cycle is one rule, which takes the register file's grants for that cycle
and, when the drain is idle, the choice among complete slots. The model
contains the queue head, a read stage and a write stage on each macro, the
macro contents, ``rd_out``, the completion count, the drain state (idle,
waiting, owning), the drain row, the taken flags, and a registered output per
write port. ``rd_out`` holds data only in the cycle after a read, and is
undefined after a write or an idle cycle.

The rules checked, all on registered state and the current grants, are as
follows.

============================= =================================================================
Signal                        Rule
============================= =================================================================
transfer of port *b*          ``rf_wr_valid`` and ``rf_grant_bank`` of *b* both high
load of port *b*              drain owns the macros, *b* has not taken the current row, and
                              *b* is empty (``rf_wr_valid`` low) or granted
all taken                     every port has taken the current row or loads it in this cycle
taken flag of port *b*        cleared when all are taken, else set by a load
``rf_wr_valid`` next          load, or valid and not granted
``addr_in``                   next row of the drain's slot when all are taken, else the same
                              row, with ``ce_in`` high in every cycle of ownership
drain selection               drain idle and a slot complete. The slot's completion state is
                              cleared in the selection cycle in both revisions.
merge block                   from the selection cycle until ownership ends, no beat leaves
                              the queue head, neither a partial beat's read nor a full beat's
                              write
first drain read              the first cycle after selection in which no write stage holds a
                              beat
release                       at the end of the cycle in which the last row is taken by every
                              port
forwarding                    a partial beat for the row that its macro's write stage writes in
                              this cycle takes the merged data and skips the read
busy macro                    any other beat for a macro whose write stage is busy waits one
                              cycle at the queue head
completion                    a last beat counts when it is written. A slot is complete at 1
                              (plain) or at the sub-request count (offset-array).
slot free                     base revision, once every port has written the last row. Late
                              change, in the selection cycle.
============================= =================================================================

The checks are these. No macro is accessed twice in one cycle, and the merge
never accesses a macro while the drain owns it or writes a slot under drain.
Every written lane holds the last value returned for it, and every row a port
loads equals the merged returns with no unknown lane. No merge write,
of a full beat or from a write stage, may reach a row of the drain's slot
that some port has not taken yet, from the selection cycle on. This is
the rule that the late change's stall keeps, and the same rule as the
simulation assertion of the late change in ``slot_merge``. Each port writes rows 0
and 1 of one slot in order before it starts another. Progress is checked
under fair grants. Grants may be withheld for any time until the register
file turns fair, and from then a port whose valid is high is granted within 2
cycles, and the model asserts that the merge or drain makes progress at least
every 2 cycles while any work is pending. Grants are given either only to
ports whose valid is high (``GRANT_VALID_ONLY``) or to any port.

Sizes are 2 macros and 2 write ports (port *b* reads macro *b*), 2 slots of 2
rows, and 2 lanes per row. Two lanes allow a partial beat, two rows a busy
macro with a beat for another row, two slots a drain next to beats of another
gather and two drains back to back, and two ports grants that differ. Each
row receives at most two beats that add lanes and one last beat, which
carries a third value, so that a lost or reordered write shows as a wrong
value.

The model leaves out offset-array gathers (the slot protocol model covers
their completion count), the component swizzle and bank rotation, and the
queue behind its head. Returns of only one gather at a time are in flight,
although a second gather's beats meet the first gather's drain. The late
change is checked with grants fair from reset, because with a free prefix the
run exceeds 300 s. Its port rules are those of the base revision, which is
checked with the free prefix.

Decisions
---------

The plan left these points open, and the models fix them as follows.

- An empty port loads without a grant. The plan loads only on a port's own
  grant and does not say how row 0 reaches the ports. The plan's rule was
  modelled with row 0 loaded into every port at once when all are empty.
- A full beat is never forwarded. It waits one cycle on a busy macro whatever
  its row.
- A drain is selected at the earliest in the cycle after its slot completes,
  and its first read comes at the earliest one cycle later, as in the latency
  budget.
- The slot's completion state is cleared when its drain is selected, in both
  revisions. The drain keeps its own copy of the slot number.
- Ownership ends when every port has taken the last row, and the base
  revision frees the slot only when every port has written it.
- With the late change, the stall of beats bound for rows not yet drained
  never decides anything, because the merge block already stops every beat
  from selection to release. It is kept in the model and changes no result,
  and the RTL does not build it.

Findings
--------

Each counterexample below is the shortest one that rumur found. Each is
reproduced by ``make -C protocol counterexamples`` and must become a bench
case.

============== ===================================================================
Case           Trace
============== ===================================================================
port runs      Grants go only to ports whose valid is high. Slot A drains, and both
ahead          ports hold row 1 of A at release. Slot B is selected. In the cycle
               that reads row 0 of B, port 0 is granted and writes row 1 of A, so it
               becomes empty. Port 1 writes row 1 of A, loads row 0 of B and writes
               it. Port 0 is never granted, never loads row 0 of B, and the drain
               owns the macros for ever. With four rows the same happens inside a
               slot. Fixed by loading an empty port without a grant.
full beat      Slot 1 is selected. In the next cycle the write stage is empty, so
in the wait    the drain reads row 0, and in the same cycle a full beat for slot 0
               is written to macro 0, since the plan stops only reads. Fixed by
               stopping every beat from selection.
slot drained   The completion flag is kept until the slot-free pulse. Slot 1
twice          releases the macros while both ports still hold its row 1, the idle
               drain selects slot 1 again and loads rows that were already drained.
               Fixed by clearing the completion state at selection.
R1             The drain reads row 0 in the cycle it is selected, while a partial
               beat's write is due on the same macro.
R2             Any grant advances the macros. A port that is not granted misses a
               row and leaves the slot after row 0.
R3             ``ce_in`` follows the grants. A cycle with no grant leaves ``rd_out``
               undefined, and the next load takes unknown lanes.
R4             The texture unit keeps its state over a core reset. It still holds
               the sub-request of tag 1 after the reset has freed the tag, so its
               return would land in the tag's next gather.
R5             Without the live-tag vector, a repeated return for a tag is routed
               through a context that no gather owns.
============== ===================================================================

The testbench runs the first three as cases CE1 (port runs ahead) and CE3
(slot drained twice) in ``test=grants`` and CE2 (full beat in the wait) in
``test=merge``. R1 to R5 run under their own names, as the design review
lists them. Each run prints the name of a case as it starts.

The fixed rules pass in every configuration below. The check on written lanes
was seen to fail once, on a copy outside the repository in which forwarding
took ``rd_out`` instead of the merged data. The other assertions that no
counterexample reaches (a merge write of a wrong value, a return of an
earlier use of its tag, a beat for a complete slot) were not seen to fail.

The checks of the late change were seen to fail on copies outside the
repository. The pipeline model, without the merge block in the cycles
before the drain's first read and without the stall, stopped on "merge
writes a row that the drain has not taken" after 10,898 states, once the
slot-level and macro-access assertions, which stop the search first, were
taken out of the copy. The slot protocol model, with the merge rule no
longer waiting for the drain, stopped on "beat merged into a slot before
its drain ends" after 24,518 states.

Results
-------

Figures from ``make -C protocol all counterexamples`` with rumur 2025.02.02,
two threads.

The run took 7 min 45 s in all. State counts of a failing run vary a little
from run to run, because the threads share the search.

==================== =========================================== ============== ========= ====
Target               Configuration                               Result            States Time
==================== =========================================== ============== ========= ====
``merge_base``       base, grants to valid ports, free then fair pass           1,719,026 49 s
``merge_any_grant``  base, grants to any port, free then fair    pass           1,719,026 76 s
``merge_late``       late change, grants fair from reset         pass             475,898 12 s
``slot_base``        base, one core reset                        pass           1,694,449 57 s
``slot_late``        late change, one core reset                 pass           2,956,617 98 s
``slot_no_reset``    base, no core reset                         pass             645,475 19 s
``merge_plan_load``  plan's port load                            no progress    1,201,386 32 s
``merge_plan_block`` plan's merge block (reads only)             double access     19,456 0 s
``merge_plan_clear`` completion cleared at slot free             unknown lane      65,641 1 s
``merge_r1``         drain reads at selection                    double access     40,007 1 s
``merge_r2``         any grant advances                          row order      1,191,914 25 s
``merge_r3``         ``ce_in`` from the grants                   read not valid    10,538 1 s
``slot_r4``          texture unit not reset with the core        invariant             25 0 s
``slot_r5``          no live-tag vector                          no context           119 0 s
==================== =========================================== ============== ========= ====

The rows of ``merge_late`` and ``slot_late`` come from a later run of
those two targets alone, after the checks of the late change were added
(run ``eco_rtl_1``). Their state counts did not change. The other rows
are from the run above, before those checks, and were not run again.

The port hang needs a register file that grants only ports whose valid is
high. A port that may be granted while empty loads on that grant.
