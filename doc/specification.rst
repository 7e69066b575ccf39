Specification
=============

The swizzler returns the results of texture gathers to the register file
of one GPU shader core. It splits each texture instruction from the issue
stage into sub-requests to the texture unit and keeps their context while
they are in flight. The texel returns arrive out of order and often in
parts, and are merged into warp slots. A complete slot is written to the
register file through a component swizzle and a bank rotation. The block
is built in ASAP7 for a core clock of 1.12 GHz (893 ps) at the slow
corner (SS, 0.63 V, 100 C).

There are two levels. The top level ``swizzler`` holds the instruction
intake, the request splitter, the context store and the return path. It
also holds four copies of the hardened block ``swizzler_partition``
(``u_partition_0`` to ``u_partition_3``), one for each shader
sub-partition. Ports, word formats, APB registers and the outcome of
requests that meet are given in *Interface*.

Data flow
---------

An instruction enters on ``issue_`` and waits in a skid buffer.
The request splitter allocates a warp slot in the partition that the
instruction names and one context tag for each sub-request. It writes the
context and sends one sub-request for a plain Gather4, or four for an
offset-array gather. Up to 64 sub-requests can be in flight, one for each
tag.

Return beats enter on ``tex_ret_`` under credits and are queued in the
eight-entry return FIFO. The router reads each beat's context, frees the
tag on the sub-request's last beat, and passes the beat with its context
to the spine register of its partition, as the partition's credits allow.
Beats leave the FIFO in order.

Inside a partition the beat is queued, its eight lanes are converted to
FP32, and the merge writes them into the slot's row of the slot SRAM that
holds the beat's texel. Once the slot has all its last beats, the drain
reads the slot's four rows from the four SRAMs, and the crossbar swizzles
and rotates them onto the four register-bank write ports.

Top-level units
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Copies
     - Function
   * - ``issue_intake``
     - 1
     - Skid buffer for the 128-bit instruction on valid/ready.
   * - ``request_splitter``
     - 1
     - Allocates a warp slot and the context tags, writes the context and
       sends the sub-requests. Keeps a free-slot bitmap for each
       partition, which the partition's ``slot_free_valid`` pulse sets
       again.
   * - ``context_ram``
     - 2
     - Wrappers of ``fakeregfile_64x64`` (1R1W). The first holds the
       64-bit routing context of each tag (partition, slot, texel, offset
       bit, format, swizzle, register and lane mask). The second holds
       the 55-bit payload, which only the INSPECT registers read.
   * - ``return_intake``
     - 1
     - Input register and the return FIFO. Returns one texture credit for
       each entry that leaves.
   * - ``return_router``
     - 1
     - Reads the beat's context, keeps the 64-bit live-tag vector, drops a
       beat for a dead tag, and sends live beats to the partitions'
       spine registers. Keeps a credit counter for each partition.
   * - ``apb_regs``
     - 1
     - APB registers on ``pclk``, with the synchronizers and handshakes
       to ``clk``.
   * - ``swizzler_partition``
     - 4
     - Hardened block, described below.

The routing context travels with each beat on the partition's
``beat_*`` ports, and the partitions do not read the context store. A
beat that has to wait keeps its context in a register, because the
fakeregfile's read data is valid only in the cycle after a read.

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Copies
     - Function
   * - ``beat_intake``
     - 1
     - Input register and an eight-entry beat queue, bypassed when empty.
       Returns one credit on ``beat_credit`` for each entry that leaves.
   * - ``texel_unpack``
     - 1
     - Converts eight lanes from the beat's texel format, or depth-compare
       results, to FP32 in two stages.
   * - ``slot_merge``
     - 1
     - Writes each beat into its slot row. A partial beat is merged by
       read-modify-write and a full beat is written directly. Counts the
       last beats of each slot and holds the merge stall and the SRAM
       enables.
   * - ``slot_ram``
     - 4
     - Wrappers of ``fakeram7_64x256`` (1RW), one for each gathered texel.
       Row *slot* x 4 + *lane group* holds eight lanes of one texel.
   * - ``drain_control``
     - 1
     - Selects a complete slot, copies its register, swizzle and lane
       mask into its own registers, reads the slot's rows from all four
       SRAMs and frees the slot.
   * - ``swizzle_crossbar``
     - 1
     - Component swizzle (texel 0 to 3, zero or one) and bank rotation
       onto the four 256-bit write ports, with registered outputs.

The number of warp slots is the parameter ``WARP_SLOTS``. Any value from 12
to 16 is accepted, and the design sets 12 in the partition and in the top's
request splitter. It sizes the per-slot state only. The slot SRAMs always
have 64 rows, which is 16 slots of four lane groups, so rows 48 to 63 stay
unused at 12. The value was chosen at the first synthesis, as the one that
comes nearest the estimate of 26,000 cells per partition (see Size and
area).

Merge and drain
---------------

The merge has a read stage and a write stage on each SRAM. A partial beat
reads its row and is written in the next cycle, merged lane by lane with
the read data. A full beat is written in the cycle in which it issues. A
partial beat for the row in its SRAM's write stage takes that stage's
merged data by forwarding and does not read the SRAM. Any other beat for
an SRAM whose write stage is busy waits one cycle at the queue head, and a
full beat is never forwarded. Beats leave the queue in order, and the
writes to each SRAM follow arrival order. A last beat counts toward its
slot's completion when it is written.

Note that ``rd_out`` is valid only in the cycle after a read. After a
write or an idle cycle it is undefined, as in the platform's models and in
the project's own SRAM model, and it is not used then.

A drain is selected when no drain is active and some slot is complete.
Which complete slot goes first is free. In the selection cycle the slot's
completion state is cleared, and the drain takes a copy of the slot's
register, swizzle and lane mask. From the selection cycle
until the drain releases the SRAMs, the queue head issues nothing, neither
the read of a partial beat nor the write of a full beat. A beat already in
a write stage finishes. The drain reads row 0 on all four SRAMs in the
first cycle after selection in which every write stage is empty, and owns
the SRAMs from then on. While it owns them it holds ``ce_in`` high and
``we_in`` low on all four. It releases them at the end of the cycle in
which every port has taken row 3, and the merge may use them from the
next cycle. Ownership comes from registered state, so the late
register-file grant never reaches the merge.

Each write port has an output register and a taken flag. In the rules
below, a port *loads* when the drain owns the SRAMs, the port has not
taken the current row, and either its ``rf_wr_valid`` is low or its
``rf_grant_bank`` bit is high. *All taken* means that every port has
taken the current row or loads it in this cycle.

- A port transfers in a cycle in which its ``rf_wr_valid`` and its
  ``rf_grant_bank`` bit are both high.
- A port that loads takes ``rd_out`` through the crossbar into its output
  register, sets its taken flag and raises ``rf_wr_valid`` for the next
  cycle. A port that transfers without loading drops ``rf_wr_valid``.
- When all are taken, every taken flag is cleared and ``addr_in`` moves to
  the next row. Otherwise the SRAMs read the same row again. The grants
  reach ``addr_in`` only through this condition.
- The same rules load row 0 of the next slot, into a port that still holds
  the previous slot's row 3 on its grant and into an empty port at
  once.

Because the register file may grant only ports whose valid is high, an
empty port must load without a grant. A rule that loads only on a grant
hangs the drain. Clearing the completion state at selection, and not at
the slot-free pulse, keeps the drain from selecting the same slot again
after it has released the SRAMs while a port still holds row 3. In the
base revision ``slot_free_valid`` pulses once every port has transferred
row 3 of the slot.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 893 ps
     - 10 ns
     - Everything but the APB registers, at both levels
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB registers and their synchronizers, top level only

The two clocks are asynchronous. ``clk`` may run slower than in ``func``,
but an APB reset alone needs ``clk`` at least three times as fast as
``pclk``. With a slower ``clk``, the first core-domain read after the reset
can return the value of the read that the reset cut off. Static control
bits cross through two-flop synchronizers. The error event crosses by a
request and acknowledge handshake, and events that come while one is in
flight merge into one. A read of a core-domain register crosses by a
request and acknowledge handshake too, with the read data held stable in a
register while the acknowledge is synchronized. Synchronizers and clock gates are instantiated as wrappers
(``clock_gate`` around an ASAP7 ICG cell).

Resets
------

Each clock has its own reset, ``rst_n`` for ``clk`` and ``presetn`` for
``pclk``. Each is asserted asynchronously and released through a two-flop
reset synchronizer in its own domain. Every other flop resets
synchronously from the synchronized reset, because ASAP7 has no scan flop
with an asynchronous reset. The partitions receive the top's synchronized
core reset on their ``rst_n`` ports. The ``clock_gate`` wrapper ORs the
synchronized reset into the gate's enable, so a gated register sees clock
edges while the reset is asserted. Only control state is reset, and wide
data registers take no reset.

A core reset alone empties the return FIFO, the contexts, the live tags,
the partitions' queues and every slot, and clears the performance
counters. The APB registers keep their values. After the reset ends, the
block returns the eight texture credits one per cycle, starting once
``tex_req_ready`` has first been seen high. Because the texture unit holds
``tex_req_ready`` low in reset, no initial credit is lost when it leaves
reset later than the block. Each partition returns its eight
credits to the top's counter in the same way. A core-domain read from the
APB side during a core reset ends with ``apb_pslverr`` and does not touch
the core domain.

An APB reset alone returns the APB registers to their reset values and
leaves traffic running. CONTROL's reset value enables issue and counting,
and the core domain sees it two to four cycles later. The read handshake
recovers from a reset of either side, within the clock ratio that section
Clocks sets for an APB reset, so that accesses after either reset end as
*Interface* gives in section APB registers.

The port behaviour during each reset is given in *Interface*, section
Reset.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 14 26

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - 893 ps
     - 10 ns
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1
     - Scan shift

Scan is full and muxed-D. The clock gates take their test enable from
``scan_en``. In ``scan_mode`` each reset synchronizer passes its reset
input straight through. Chains do not mix clock domains, and no chain ends
on the first stage of a synchronizer. No chain is longer than 700 flops,
and the chain count of each level is set from its synthesized flop count.

Each chain takes a stripe of its domain's registers by place. In the top,
the registers of a stripe are then taken together by the clock gate that
drives them, each group in order of place: the return intake's entries
are gated one by one and lie interleaved bit by bit, and an order by place
alone hopped between gated branches at nearly every register, which cost
1,815 hold buffers. The top's chains now cross between clock gates 54
times. The partition's chains are ordered by place alone.

A partition has eight chains, which allows up to 8 x 700 = 5,600 flops.
The top adds seven ``clk`` chains and one ``pclk`` chain, which allow
4,900 flops in the core domain, and passes the 32 partition chains to its
ports. The chain map is given in *Integration notes*.

Latency
-------

The specification bounds the time from the cycle in which the last beat
of a gather is valid on ``tex_ret_*`` to the cycle in which the first
``rf_wr_valid`` of its slot rises, without contention, at 12 cycles.
Without contention means with no other beat, the gather's own included, in
the return FIFO, the spine or the partition's queue and merge when the last
beat arrives. The design takes 11:

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Cycle
     - Level
     - Stage
   * - 0
     - top
     - beat valid on ``tex_ret_*``
   * - 1
     - top
     - input register, context read address
   * - 2
     - top
     - context data, partition select
   * - 3
     - top
     - spine register, which drives the partition's ``beat_*`` ports
   * - 4
     - partition
     - input register, unpack stage 1
   * - 5
     - partition
     - unpack stage 2
   * - 6
     - partition
     - merge read, or the write of a full beat
   * - 7
     - partition
     - merge write, slot completion counted
   * - 8
     - partition
     - slot complete, drain selected
   * - 9
     - partition
     - read of row 0
   * - 10
     - partition
     - swizzle into the output registers, row 1 read ahead
   * - 11
     - partition
     - ``rf_wr_valid`` high with row 0

The top takes three cycles and the partition eight, 11 cycles in all
against the limit of 12. The return FIFO and the beat queue are bypassed
when empty and add no cycle. Every output at both levels comes straight
from a flop, and every input goes straight into one, except
``rf_grant_bank``. At the top, the write-port buses and the grants are
wires between the top's pins and the partitions' pins.

Throughput
----------

Sustained throughput is one beat per cycle into the top, which is one
32-lane Gather4 (four texels of four lane groups, 16 full beats) every 16
cycles. It holds with the returns spread over the four partitions as the
sub-partitions issue in turn.

The texture credit loop allows one beat per cycle. An entry leaves the
FIFO in cycle *t*, its credit is on ``tex_ret_credit`` in *t* + 1, the
texture unit sends a beat by *t* + 4 (it must send within three cycles of
the credit), and the beat is in the input register in *t* + 5. The loop
is at most five cycles, and the eight credits cover it with three to
spare. The partition credit loop is shorter. An entry leaves the beat
queue in cycle *t*, ``beat_credit`` pulses in *t* + 1, the top's counter
takes it in *t* + 2, the next beat is in the spine register in *t* + 3
and in the partition's input register in *t* + 4. The eight entries of the
beat queue cover these four cycles.

A partition alone is limited by its drain. The merge writes one full beat
a cycle, so a Gather4 takes 16 cycles. The drain then holds the merge for
six cycles: the selection cycle, four row reads, and the cycle in which
the ports take the last row. One partition alone therefore sustains 16
beats in 16 + 6 = 22 cycles, or 0.73 beats per cycle. Spread over the
four partitions, each partition needs 0.25 beats per cycle on average,
well inside that.

Because the return FIFO is in order, a partition that stops for a drain
holds the others once its queue is full and its credits are spent. This
happens when one sub-partition issues Gather4s back to back, and is the
reason the throughput target is stated for returns spread over the
partitions.

Size and area
-------------

The planned size is the design as synthesized at ``WARP_SLOTS`` = 12
through the flow's settings (slow corner, LVT and RVT cells with SLVT left
to timing repair, flops without a scan twin barred, no adder map), before
scan, buffering and timing repair. The sign-off command counts it as
``synth_cells``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Planned size
     - First estimate
     - Difference
   * - ``swizzler_partition``
     - 29,403 cells
     - 26,000 cells
     - +13.1%
   * - ``swizzler``, own logic
     - 12,904 cells
     - 12,000 cells
     - +7.5%

The first estimates were made for each level as a whole. The locked
``cells`` limit of each level is a ceiling at twice its estimate, because
synthesis settings alone move the count by half, and it is not the planned
size. The top's count includes the two context SRAMs and 4,414 flops and
leaves the four partitions as black boxes.

Synthesized with its hierarchy kept (``partition_synthesis_units``), the
partition divides as follows. Kept apart, the units lose the optimization
across their boundaries and come to 31,085 cells together.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Cells
     - Main content
   * - ``texel_unpack``
     - 8,806
     - eight decode and eight normalize lanes
   * - ``slot_merge``
     - 7,581
     - merge pipeline and SRAM write path
   * - ``beat_intake``
     - 7,338
     - eight-entry beat queue, about 2,500 flops
   * - ``swizzle_crossbar``
     - 4,945
     - four 256-bit output registers
   * - ``slot_context``
     - 1,920
     - 53 bits of context for each of 12 slots
   * - ``drain_control``
     - 480
     -
   * - slot SRAMs and glue
     - 13
     -

The unpack lanes, the merge pipeline and the beat queue take most of the
cells, and these three units hold the excess over the estimate: the
crossbar, the slot context and the drain control together come to 7,345
cells, which a 26,000-cell budget covers. The slot count moves the
partition little. At 16 slots it synthesized to 29,992 cells
(``partition_synthesis_slots``), since a slot holds only 53 bits of
context and a two-bit completion count. No function was cut to approach
the estimate.

Partition floorplan
-------------------

The outline is a rectangle 3:2 tall, sized at RTL freeze for a starting
utilization of 50% (cells and macros over the core). At the estimate of
26,000 cells in 3,700 um2 (0.142 um2 a cell), and 6,224 um2 for four
SRAMs of 33.25 by 46.8 um, the core is (3,700 + 6,224) / 0.5 = 19,850 um2.
With a height of 1.5 times the width, the width is the square root of
19,850 / 1.5, which gives 115 by 172.5 um.

At RTL freeze the outline was sized again from the synthesized netlist of
29,407 cells in 3,646 um2, with the same rule. The die was kept at 3:2 and
snapped to the M5 track and row grids, which gives 117.072 by 175.5 um and
49.6% starting utilization. The figures below are derived from the
estimate's outline, and each grows by about 2 um with the final one.

The SRAMs of texels 0 and 1 are stacked against the west edge with their
pins facing east (MY). Those of texels 2 and 3 are stacked against the
east edge with their pins facing west (R0). The two SRAMs of a column
stand 2.16 um apart, because the lowest output pin of the upper one lies
48 nm from its edge, closer than M4's 72 nm spacing to the lower one's
blockage. The two columns take 2 x 46.8 + 2.16 = 95.8 um of the height,
and leave a channel of
115 - 2 x 33.25 = 48.5 um between the pin rows. The channel holds the
merge datapath beside each SRAM's pins, the drain control and the first
level of the crossbar. A band of 22 um along the north edge holds the
intake, the unpack stages and the slot state. The band below the SRAMs,
172.5 - 22 - 95.8 = 55 um tall, holds the rest of the crossbar and the
output registers under their pins.

The free area is 2,530 um2 in the north band, 4,540 um2 in the channel
and 6,540 um2 in the south band, 13,610 um2 in all. The estimated cells
fill 27% of it, which leaves room for the crossbar's wiring. The merge
stall and SRAM enable logic beside the SRAMs keeps about 15% free area
for the late change.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Pins
     - Count
     - Use of the edge
   * - north
     - ``clk``, ``rst_n``, scan (18), ``beat_*`` (330), ``beat_credit``,
       ``slot_free_*`` (5)
     - 356
     - 34 um of 115 um
   * - south
     - four write ports of 275 pins and four grants
     - 1,104
     - 40% of the slots
   * - east, west
     - none
     - 0
     -

Pins on the north and south edges are on the vertical layers M3 (36 nm
pitch) and M5 (48 nm pitch), with one free track between neighbours on a
layer. The north pins need 356 x 0.096 = 34 um on M5 alone. On the south
edge, M5 alone would give 115 / 0.096 = 1,198 slots, which the 1,104 pins
would fill to 92%. With M3's 115 / 0.072 = 1,597 slots added, the pins use
1,104 / 2,795 = 40% of both layers. Each port's pins are grouped under the
part of the crossbar that drives it.

The crossbar crosses the SRAM columns on M5 and M6, because the SRAMs
block M1 to M4. The partition routes on M1 to M6, and its supply pins are
its M6 straps.

Top-level floorplan
-------------------

The four partitions stand in a row, 10 um apart, which is within the
specification's 12 um limit for channels between partitions. A margin of 5
um at each end gives a die width of 4 x 115 + 3 x 10 + 2 x 5 = 500 um. The
partitions' south edges stand 5 um above the die's south edge, to give the
top room to reach their south pins from below. The die is 222 um tall,
which leaves 222 - 5 - 172.5 = 44.5 um above the partitions for the spine.
All positions are derived from the partition's abstract by query, and move
with it at RTL freeze.

With the partition's final outline of 117.072 by 175.5 um, the die is
507.744 by 224.64 um. The partitions stand at x = 4.608, 131.760, 258.912
and 386.064 um and y = 5.04 um, 10.08 um apart, on the placement and track
grids, and 44.1 um of the die's height is left for the spine.

The spine runs along the north edge. Returns and sub-requests enter at its
middle. The context SRAMs (8.36 by 28 um each) sit beside the return
intake, and one spine register bank sits above each partition. The
intake, the splitter, the APB registers and the scan ports are at the
west end. The top's logic is an estimated 12,000 cells, about
1,710 um2 at the partition's average cell size, and the context SRAMs
take 468 um2. That is about 10% of the spine's 22,250 um2, which
leaves room for the repeaters of the spine fan-out.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Pins
     - Count
     - Use of the edge
   * - north
     - ``tex_req_*`` (98) and ``tex_ret_*`` (277), at the middle
     - 375
     - 48 um of 508 um on M5 and M3
   * - west
     - ``issue_*`` (130), ``apb_*`` with ``pclk`` and ``presetn`` (83),
       scan (82)
     - 295
     - 28 um of the spine's 44.5 um on M4
   * - south
     - ``rf_wr_*`` and ``rf_grant_bank``, 1,104 under each partition
     - 4,416
     - as the partition's south edge
   * - any
     - ``clk``, ``rst_n``
     - 2
     - placed for the clock tree

Each top write-port and grant pin is placed by query directly below its
partition pin, on the same layer and track, and joined to it by a
straight stub of 5 um. The write ports therefore leave the die directly
below their partition, where the register file abuts.

The top routes on M1 to M7. Over the partitions only M7 is the top's own.
Its grid joins each partition's M6 straps from M7.

Clock tree and power
--------------------

Each partition builds a tree from its ``clk`` pin on the north
edge. The slot SRAMs' clock pins hang on the register tree rather than on
a separate macro tree, so they are clocked with the flops that feed them
and take their data. The top's tree is balanced to the partitions'
register latency, so that registers on both sides of a partition boundary
are clocked within 30 ps of each other. The hand-off measures that latency
as the mean clock arrival at the partition's registers behind its pin, at
SS on the extracted wires and with no driver at the pin. The clock tree
path that the Liberty model states is not used, because it is not the
registers' mean.

The partitions' latency is the largest fixed delay of the top's tree, so
their ``clk`` pins do not join the tree builder's sinks. They hang on a
trunk of their own near the clock port: a root buffer, one buffer for each
pair of partitions and one beside each pin. The top's own tree, its clock
gates and registers, is then delayed at its head until its registers'
mean arrival meets the partitions' register latency. Every top register
shares that delay, so common path pessimism removal takes its derate off
the paths between them, where before each clock gate's branch carried a
delay chain of its own. A register with no leaf of its subtree within
50 um gets a clock buffer of its own beside it.

Inside the partition, a leaf of the tree that lies more than 40 um from
its branch buffer gets a copy of that buffer among its neighbours, fed
from the branch buffer's input. A leaf 100 um from its branch saw 183 ps
of slew on that wire, which put its port registers 50 ps behind the
registers' mean.

After routing, the partition's ECO changes only threshold voltages and
three clock sinks (run ``partition_eco_3``). Its clock gates and the delay
buffers at the root of its register tree are SLVT: an RVT gate, clocked
about 170 ps before the registers, asked 87 ps of setup of its enable. A
port register clocked more than 38 ps after the mean gets its leaf buffer,
or the branch above it, in SLVT, and a register more than 40 um from its
clock buffer moves to the nearest buffer on the same net, when that one is
at most half as far.

Flops and clock buffers are LVT, but for the partition's SLVT clock
buffers above. RVT is used where timing allows, to save leakage, and SLVT
only on critical paths, at most 32% of the cells of each level.

Static IR drop is at most 3% of the supply per rail. Because the drops of
the two levels add, the limit is split into 1.0% inside a partition and
2.0% in the top's grid, which feeds the partitions. At the typical
corner's 0.7 V these are 7 mV and 14 mV. The top's grid takes the larger
share because it carries the current of all four partitions. Power is
figured with 4 mW for each ``fakeram7_64x256`` and 2 mW for each
``fakeregfile_64x64``. These are assumed values, and the SRAM part of the
drop is an estimate. The four slot SRAMs of a partition draw 16 mW / 0.7 V
= 23 mA.

The top's IR check must carry the partitions' current. Sign-off adds each
partition's power from its own run at its instance (case S4 in *Design
review*). The top's first IR run read 13.3%, because the spine had no
feed of its own and drew its 28 mW, most of it around the context SRAMs,
through single 0.544 um M7 straps from the row of feeds below it.

The top's grid is therefore built as follows. M1 and M2 rails follow the
rows. In the spine, M5 straps of 0.12 um and M6 straps of 0.544 um stand
at a 2.7 um pitch, and each context SRAM gets M5 straps of its own at
0.54 um over its M4 rails. M7 pairs of 0.544 um cross the whole die at
the partition pitch divided by 48 (2.649 um), with one pair straddling
each partition's center line, and join the partitions' M6 straps. The
grid is fed from a bump array centered on the die, with rows 50 um apart
(one of them over the spine) and columns a third of the partition pitch
apart (42.4 um), so that each partition has a column on its center line.
Each feed point sits where its net's M7 strap crosses an M6 strap or
partition pin. The top's sign-off reads 1.60% on VDD and 1.63% on VSS
with this grid (``top_signoff_4``). The grid takes 41% of M7, 44% of M6
in the spine and 9% of M5 there. Over the context SRAMs, which block M1
to M4, only M6 carries the spine's horizontal wires, so the spine has
little routing to spare around them. The top's hold repair therefore may
use the kit's delay cells (HB1xp67 to HB4xp67), which need about half as
many cells as buffers for the same delay.

Port budgets
------------

Budgets are external delays, counted from the mean clock arrival at the
port registers. Hold budgets are 0 ps on every port. The top's budgets
are the specification's:

.. list-table::
   :header-rows: 1
   :widths: 35 20 15 15 15

   * - Ports
     - Direction
     - Budget
     - Load
     - Edge
   * - ``issue_*``
     - in, out
     - 400 ps
     - 6 fF
     - west
   * - ``tex_req_*``, ``tex_ret_*``
     - in, out
     - 450 ps
     - 10 fF
     - north
   * - ``rf_wr_*``
     - out
     - 360 ps
     - 4 fF
     - south
   * - ``rf_grant_bank``
     - in
     - 330 ps
     -
     - south
   * - ``apb_*``
     - in, out
     - 4 ns on ``pclk``
     - 6 fF
     - west
   * - every port in ``shift``
     - in, out
     - 4 ns
     -
     -
   * - ``scan_out`` in ``func``
     - out
     - 100 ps
     -
     - west

In ``func`` the scan inputs are held low, and each scan output carries the
last flop of its chain, which nothing outside reads. Those outputs take a
nominal budget of 100 ps. Inputs at both levels are driven by
``BUFx4_ASAP7_75t_R``. The
partition's budgets follow from the top's:

.. list-table::
   :header-rows: 1
   :widths: 35 12 13 40

   * - Ports
     - Direction
     - Budget
     - Derivation
   * - ``rf_grant_bank``
     - in
     - 340 ps
     - 330 ps at the top's pin, plus 10 ps for the 5 um stub
   * - ``rf_wr_*``
     - out
     - 370 ps
     - 360 ps at the top's pin, plus 10 ps for the stub
   * - ``beat_*``, ``rst_n``
     - in
     - 450 ps
     - the top's spine register and wire take 450 ps, the partition
       has 893 - 450 = 443 ps
   * - ``beat_credit``, ``slot_free_*``
     - out
     - 450 ps
     - the partition has 443 ps, the top's wire to its register 450 ps
   * - scan ports in ``shift``
     - in, out
     - 4 ns
     - as at the top

The partition's grant inputs carry a hold margin of 20 ps at FF on top of
the 0 ps budget. The top times ``rf_grant_bank`` from its own reference
register, and at FF its tree clocks the partition's registers later than
that register, against the partition's own reference. On one layout the
partition read +11.6 ps of hold at FF from ``rf_grant_bank[2]`` into
``u_drain_control.written[2]`` (``partition_eco_3``), and the top read
-4.6 ps on the same pin (``top_signoff_6``), 16.2 ps apart. The stub holds
no cell and only adds delay, and both levels drive the input with the same
cell, so the offset is the clock's. Timed flat across both levels, hold
can read a few picoseconds worse than at either level alone. The margin
is 16.2 ps for the offset plus about 4 ps for that difference, rounded to
20 ps. The
partition's ECO meets it with one RVT buffer in front of each endpoint
that falls short, and not at the port, which would lengthen the grant's
path to the slot SRAM's address.

The margin holds only while the top's tree clocks the four partition pins
alike. In ``rebuild_3`` partition 1's pin came 3.2 ps later than
partition 0's, and the top read -0.89 ps on ``u_partition_1/rf_grant_bank[2]``
at FF. The top's ECO then makes the buffer that clocks that partition
alone one threshold voltage faster, which left +2.25 ps. The ECO reads
the partition's pin through its view, so it does this below its hold
margin of 2 ps plus 4 ps for the flat difference: with the margin alone,
``clean_build_2``'s top read +2.33 ps on ``u_partition_1/rf_grant_bank[6]``
and flat timing -0.6 ps; with both, the buffers of partitions 0 and 1
went faster and flat timing read +0.6 ps (``eco_margin_1``).

The stub's wire costs under 1 ps. On M3, the worse of its two layers,
the platform's estimates of 36.3 ohm and 0.154 fF per um give 182 ohm and
0.8 fF, and into the 4 fF load that is 182 ohm x (0.4 + 4) fF = 0.8 ps.
The rest of the 10 ps covers the vias at both ends and the driver's extra
load. Partition loads are 4 fF on ``rf_wr_*`` and 6 fF elsewhere. The
spine registers sit directly above their partition, so the 450 ps split
leaves short wires on both sides.

The partition's slew limit at its input pins is that of the cells behind
them. Each input pin of the partition's timing models carries a
``max_transition`` equal to the tightest Liberty limit of the cells that
the pin drives, 320 ps for every cell of the kit, less the slew that the
partition's wire from the pin adds before them, measured at each corner
on that corner's extracted wires. At SS that wire adds at most 5.1 ps on
a ``beat_data`` pin, 8.7 ps on ``rst_n``, 16.1 ps on ``scan_en`` and
33.6 ps on ``clk``, so the limits lie between 286.4 and 319.8 ps. Without
a limit at the pin the top judged a net into a partition only at its
driver, and flat timing read 336.9, 335.9 and 326.2 ps at the first cells
behind three ``beat_data`` pins of partition 0 (``checks_10``), where the
top's own wire of about 37 fF from an ``INVx2`` added 31 ps.

Timing-critical paths
---------------------

The figures below take the 893 ps period less 25 ps of setup
uncertainty. The SRAM figures (218 ps clock to ``rd_out``, which is
218 x 1.1 = 240 ps with the 10% derate, and 50 ps setup) come from a
typical-only view and are estimates until a characterized view exists.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Difficulty
     - Time left
   * - ``rf_grant_bank`` to ``addr_in`` and to the output registers' load
     - The grant arrives 340 ps into the cycle at the south edge, travels
       up to 57 + 93.6 = 151 um to the SRAM pins and fans out to 1,024
       output register bits. Candidates are precomputed in registers so
       that the grant only selects.
     - 893 - 25 - 340 - 50 = 478 ps
   * - ``rd_out`` through the merge to ``wd_in``
     - Lane select and forwarding mux between the SRAM's output and input
       pins.
     - 893 - 25 - 240 - 50 = 578 ps
   * - ``rd_out`` through the crossbar to the output registers
     - 1,024 four-way selections from both SRAM columns, converging on
       the south band.
     - 893 - 25 - 240 = 628 ps, less the flop's setup
   * - The beat across the spine
     - 256 bits from the partition select at the die's middle to four
       spine banks. Partition 0's bank centre is 250 - 62.5 = 187.5 um
       away.
     - one cycle, less the flops' clock to output and setup

Late change
-----------

The next stepping, which awaits the shader core architects' approval,
frees a slot when its drain starts instead of after its last row has been
written, and stalls any beat bound for a row of that slot that has not
been drained yet. A row counts as drained once every port has taken it
from the SRAMs, because its data then stays in the ports' output
registers until it is written.

``slot_free_valid`` is registered from the drain's selection. It pulses
in the cycle after the selection cycle, with the selected slot on
``slot_free_id``, and the top may allocate the slot again from the cycle
after the pulse while the slot still drains. The drain has taken its copy
of the slot's register, swizzle and lane mask in the selection cycle, and
the slot's completion state is cleared in that cycle as in the base
revision, so a beat of the next gather meets no state of the previous
one. The base revision's slot-free sequencing in ``drain_control``
(``holds_last``, ``written`` and ``free_slot``, 12 flops) has no use left
and is removed.

In this pipeline the stall never acts. The merge block holds the queue
head from the selection cycle until the release, and the release comes at
the end of the cycle in which every port takes row 3. A beat still in a
write stage at selection belongs to another slot, because a slot completes
only once its last beat has been written. A beat of the next gather
therefore reaches the SRAMs only when all four rows are drained. Every
beat that the stall would stop is stopped by the block already, so
synthesis would remove it, and it is not built. A simulation assertion in
``slot_merge`` reports an SRAM write to a row of the drained slot that
some port has not taken yet, from the selection cycle on, and both
protocol models check the same rule. If the merge block is ever narrowed,
the stall must be built with it.

The change is an ECO on the routed partition. The clock tree, the SRAMs,
the pins and the outline are frozen. At most 150 cells may be added and
300 moved, and new flops go on existing clock leaves and scan chains. The
plan allowed about 100 gates and six flops in the merge stall and the SRAM
enables. As settled, the change adds no flop and leaves ``slot_merge`` and
the SRAM enables as they are. It changes the next-state logic of the five
slot-free flops and removes the 12 flops above with their logic, which
takes ``drain_control`` from 385 to 340 cells in a synthesis of that
module alone (run ``eco_rtl_1``). Every other register keeps its name, so
the change can be carried into the routed database by name. The removed
flops include ``u_drain_control.written[2]``, the endpoint that sets the
grant inputs' hold margin in Port budgets. The ECO removes any hold buffer
in front of it with it, and the grants' hold at FF must then be read again
on the endpoints that remain, at both levels.

The ECOs of both levels route only the nets that change, with every
other net held where it is. The held nets are given to the router as
obstructions, one for each wire segment and via box, because held as
special wiring they were invisible to its corner-spacing rule (22 corner
markers in ``partition_late_eco_1``). After the routed wiring is spliced
into the database, the router's checker reads the layout around the routed
nets, and a marker on one of them is routed away with an obstruction over
it, at most four times before the stage fails (run ``route_repair_1``).

The change is kept as a patch in ``eco/late_change.patch``, which
``make eco-rtl`` applies to a copy of the RTL in ``build/eco_rtl/rtl``.
The target fails when a hunk does not apply exactly, and ``rtl/`` stays
the frozen revision.

The base design is prepared for it. The drain keeps a copy of the
slot's drain state. ``slot_free_valid`` is a single pulse with the slot
number on ``slot_free_id``. A slot's completion state is cleared at
drain start. Every port the change needs exists in the base, and the
free area kept beside the SRAMs is not used by it.

Protocol models
---------------

The slot and context protocol and the partition's merge and drain
pipeline are model-checked in Murphi. *Protocol models* gives what each
model covers, its sizes, what it leaves out, its counterexamples and the
figures of its last run. The pipeline model checks both the base design
and the late change. The models are run by ``make model`` outside CI.

Besides the review cases, the pipeline model found two rules of the first
plan too weak. The plan stopped only new merge reads while a drain was
selected, which let a full beat write an SRAM in the cycle of the drain's
first read. It also kept a slot's completion flag until the slot-free
pulse, which let the drain select the same slot a second time. The rules
in Merge and drain are the corrected ones, and the model passes with them,
with free grants and with grants only to ports whose valid is high. Its
writer decided that a full beat is not forwarded and waits one cycle
behind a busy write stage.

Figures measured by the testbench
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Figure
     - Limit
     - Run and definition
   * - ``beats_per_cycle``
     - 1.0 or more
     - ``test=workload``. Return beats accepted per cycle over a steady
       window of at least 4,096 beats, with every grant high and the
       returns spread over the partitions.
   * - ``single_partition_beats_per_cycle``
     - none
     - ``test=workload``. The same with full beats for one partition
       alone. About 0.73 is expected.
   * - ``return_to_write_cycles``
     - 12 or less
     - ``test=latency``. The largest count over its gathers, without
       contention as section Latency defines it, from the cycle the last
       beat is valid on ``tex_ret_*`` to the cycle its slot's first
       ``rf_wr_valid`` rises. Only this run prints it.

Sign-off records each figure under its name with ``bench_`` in front.
