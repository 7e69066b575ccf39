Interface
=========

The swizzler (top level ``swizzler``) connects the issue stage, the texture
unit and the register file of one shader core. It holds four copies of the
hardened block ``swizzler_partition`` (``u_partition_0`` to
``u_partition_3``). This document gives what is seen at the ports of both
levels and at the APB registers, including the outcome wherever two requests
can meet on one address or resource.

Every port of the top belongs to ``clk`` except the APB group, which belongs
to ``pclk``. A transfer on a valid/ready port happens in a cycle in which both
are high at the rising edge of the port's clock.

Top-level ports
---------------

=================== ====== ======== ========================================================
Port                Dir    Width    Description
=================== ====== ======== ========================================================
``clk``             in     1        core clock
``rst_n``           in     1        core reset, active low, asserted asynchronously
``pclk``            in     1        APB clock
``presetn``         in     1        APB reset, active low, asserted asynchronously
``issue_valid``     in     1        instruction valid
``issue_data``      in     128      instruction word (see below)
``issue_ready``     out    1        instruction accepted when high with ``issue_valid``
``tex_req_valid``   out    1        sub-request valid
``tex_req_data``    out    96       sub-request word (see below)
``tex_req_ready``   in     1        texture unit accepts the sub-request
``tex_ret_valid``   in     1        return beat valid; needs a credit
``tex_ret_data``    in     256      eight 32-bit lanes, lane *i* in bits 32 *i* + 31 to 32 *i*
``tex_ret_tag``     in     6        context tag of the sub-request
``tex_ret_texel``   in     2        texel (gathered component source) of the beat
``tex_ret_row``     in     2        lane group: lanes 8 *row* to 8 *row* + 7
``tex_ret_lanes``   in     8        lane-valid mask of the beat, bit *i* for lane *i*
``tex_ret_last``    in     1        last beat of the sub-request
``tex_ret_credit``  out    1        one pulse returns one return credit
``rf_wr_valid``     out    16       write port valid, index 4 *p* + *b* (partition *p*, bank *b*)
``rf_wr_reg``       out    16 x 8   destination register of each port
``rf_wr_row``       out    16 x 2   lane group of each port
``rf_wr_mask``      out    16 x 8   lane write mask of each port
``rf_wr_data``      out    16 x 256 eight 32-bit lanes of each port
``rf_grant_bank``   in     16       register file grant of each port
``apb_psel``        in     1        APB select
``apb_penable``     in     1        APB enable
``apb_pwrite``      in     1        APB write
``apb_paddr``       in     12       APB byte address
``apb_pwdata``      in     32       APB write data
``apb_prdata``      out    32       APB read data
``apb_pready``      out    1        APB ready
``apb_pslverr``     out    1        APB error
``scan_en``         in     1        scan shift enable
``scan_mode``       in     1        scan test mode
``scan_in``         in     40       scan chain inputs
``scan_out``        out    40       scan chain outputs
=================== ====== ======== ========================================================

Packed port vectors put port *i* at bits [*i* x *w* + *w* - 1 : *i* x *w*],
where *w* is the field width. Scan chains 0 to 31 pass through partition
*p* = chain / 8, chain *p* x 8 + *k* being that partition's chain *k*.
Chains 32 to 38 are the top's own ``clk`` chains and chain 39 is its ``pclk``
chain.

Instruction word
----------------

============ ============== ===================================================
Bits         Field          Meaning
============ ============== ===================================================
31:0         lane mask      active lanes of the warp, bit *i* for lane *i*
39:32        register       first destination register *d*
51:40        swizzle        four 3-bit selectors, component *c* in bits 40 + 3 *c* + 2 to 40 + 3 *c*
54:52        format         texel format (see Texel formats)
55           offset         1 for an offset-array gather, 0 for a plain Gather4
57:56        partition      sub-partition *p*, which selects ``u_partition_``\ *p*
112:58       payload        passed to the texture unit unchanged
127:113      reserved       ignored
============ ============== ===================================================

A gather writes the four components to registers *d*, *d* + 1, *d* + 2 and
*d* + 3, counted modulo 256, of sub-partition *p*. ``issue_valid`` may
fall, and ``issue_data`` change, before the transfer; only a transferred
word is taken.

Sub-request word
----------------

============ ============== ===================================================
Bits         Field          Meaning
============ ============== ===================================================
31:0         lane mask      the instruction's lane mask
37:32        tag            context tag, 0 to 63
39:38        texel          offset number 0 to 3 of an offset-array gather, 0 for a plain Gather4
40           offset         the instruction's offset bit
95:41        payload        the instruction's payload
============ ============== ===================================================

A plain Gather4 sends one sub-request, which returns all four texels. An
offset-array gather sends four sub-requests in the order of their texel
field, each with its own tag, and each returns one texel. Sub-requests of
one instruction are sent in consecutive transfers on ``tex_req_``; the
instruction that follows sends nothing before the last of them. Once
``tex_req_valid`` is high it stays high, with ``tex_req_data`` unchanged,
until the transfer or a core reset.

Return beats
------------

A return beat carries eight lanes of one texel of one lane group. Its
texel is ``tex_ret_texel`` for a plain Gather4. For an offset-array
sub-request the texel is the sub-request's texel field, and
``tex_ret_texel`` is ignored. The texture unit must keep these rules, which
the block relies on:

- A beat returns only lanes that are active in the lane mask. Every active
  lane of every texel of a sub-request is returned at least once; beats
  may arrive in any order and may be partial (``tex_ret_lanes`` with some
  bits low).
- Every sub-request ends with exactly one beat with ``tex_ret_last`` high,
  and this is the last beat sent for that tag. This holds for a
  sub-request with no active lanes too, whose only beat may have
  ``tex_ret_lanes`` zero.
- Two beats may carry the same lane of the same texel. The later one's value
  is written.
- A beat is sent only while the texture unit holds a credit, and each beat
  uses one.

The block keeps a live bit for each tag, set when the tag is allocated and
cleared by the beat with ``tex_ret_last``. A beat whose tag is not live is
dropped. Its credit is returned, it changes no slot, and the DEAD_TAG error
bit is set.

Credits
-------

The return FIFO has eight entries. The texture unit starts with no credits.
After a core reset ends, and once ``tex_req_ready`` has been seen high, the
block returns eight credits, one per cycle. After that, one credit is
returned for each beat that leaves the FIFO, including a dropped beat. The
texture unit must hold ``tex_req_ready`` low while it is in reset. To sustain
one beat per cycle, the texture unit must send a beat within three cycles of
the credit pulse.

Register-file write ports
-------------------------

Each partition has four write ports, one per register bank. Register *r*
lives in bank *r* mod 4. Port *b* of partition *p* writes component
*c* = (*b* - *d*) mod 4 of a gather to register *d* + *c*. The component's
selector *s* = swizzle[3 *c* + 2 : 3 *c*] chooses its value:

======== ====================================
*s*      Component value in every lane
======== ====================================
0 to 3   texel *s*, converted to FP32
4        0.0 (0x00000000)
5        1.0 (0x3F800000)
6, 7     0.0 (0x00000000)
======== ====================================

A drained slot writes rows 0, 1, 2 and 3 on every port of its partition, in
that order, with ``rf_wr_mask`` equal to bits 8 *row* + 7 to 8 *row* of the
lane mask. A row whose mask is zero is still written. Data of a lane whose
mask bit is low is undefined. A port transfers in a cycle in which its
``rf_wr_valid`` and its own ``rf_grant_bank`` bit are both high; the grant
may be high while the valid is low, and then nothing happens. The ports of
one slot advance independently of each other. The next slot of the same
partition starts on a port only after that port has written row 3 of the
slot before, so every port writes the rows of whole slots in slot order.

Gathers write in any order. Two gathers of one warp whose destination
registers overlap can complete in either order, so the issue stage must not
send a gather whose destination registers overlap those of an unfinished
gather of the same warp.

Texel formats
-------------

Each lane is converted from the low bits of its 32-bit field; the other bits
are ignored. Every result is an IEEE single-precision value, rounded to
nearest even where it is not exact.

==== ========= ========= ==========================================================
Code Format    Lane bits Result
==== ========= ========= ==========================================================
0    FP32      31:0      unchanged
1    FP16      15:0      the same value in single precision (subnormals normalized, infinities kept, a NaN keeps its sign and its mantissa shifted left by 13)
2    UNORM8    7:0       *x* / 255
3    SNORM8    7:0       max(*x* / 127, -1.0), *x* signed; 0 gives +0.0
4    UNORM16   15:0      *x* / 65535
5    SNORM16   15:0      max(*x* / 32767, -1.0), *x* signed; 0 gives +0.0
6    UINT16    15:0      *x*, exact
7    DEPTH     0         depth-compare result: 1.0 if set, else 0.0
==== ========= ========= ==========================================================

Reset
-----

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-flop synchronizers. Each must be held for at least two cycles of its
clock with the clock running, so that every register sees it. Each reset
ends at the second rising edge of its clock after its input rises, and the
logic runs from the next edge. ``rst_n`` must be asserted together with the reset
of the texture unit's and the register file's sides of their interfaces.

The logic behind the synchronizers resets synchronously, so outputs follow
a reset at the first rising edge of their clock after it is asserted. From
that edge until the reset ends, ``issue_ready``, ``tex_req_valid``,
``tex_ret_credit`` and every ``rf_wr_valid`` bit are low, and
``tex_ret_valid`` and ``rf_grant_bank`` are ignored. A core reset empties
every queue, context and slot, clears the live tags and the performance
counters, and leaves the APB registers as they are.

While the APB domain is in reset (from the first rising edge of ``pclk``
after ``presetn`` is asserted), ``apb_pready`` and ``apb_pslverr`` are low.
A transfer whose setup phase falls while the APB domain is still in reset
is taken in its first access-phase cycle after the reset ends, and then
ends as any other transfer.
An APB reset returns the APB registers to their reset values and leaves
traffic running. CONTROL then reads its reset value, so both enables become
1 in the core domain a few cycles later. A drop's error event that has not
reached the APB side when a reset of either domain comes can be lost.

In ``scan_mode`` each reset synchronizer passes its reset input straight
through.

APB registers
-------------

All registers are 32 bits wide at word addresses. Bits not listed read 0
and ignore writes.

====== ============== ====== ========== ======================================================
Offset Name           Access Reset      Fields
====== ============== ====== ========== ======================================================
0x000  ID             RO     0x54520001 block identity and revision
0x004  CONTROL        RW     0x3        bit 0 ISSUE_ENABLE: 0 holds ``issue_ready`` low; bit 1 COUNT_ENABLE: 0 stops the performance counters
0x008  STATUS         RO     0x1        bit 0 CORE_RESET: the core domain is in reset; bit 1 IDLE: no instruction taken and waiting, no live tag, no busy slot and no beat in the return FIFO
0x00C  ERROR          W1C    0x0        bit 0 DEAD_TAG: a return beat for a tag that was not live was dropped
0x010  ERROR_TAG      RO     0x0        bits 5:0: the tag of a dropped beat, taken when DEAD_TAG was set from 0
0x020  BEAT_COUNT     RO*    0x0        return beats taken on ``tex_ret_``, dropped beats included, wrapping
0x024  GATHER_COUNT   RO*    0x0        instructions accepted, wrapping
0x028  LIVE_TAGS_LO   RO*    0x0        live bits of tags 31 to 0
0x02C  LIVE_TAGS_HI   RO*    0x0        live bits of tags 63 to 32
0x030  INSPECT_TAG    RW     0x0        bits 5:0: the tag that INSPECT_LO and INSPECT_HI read
0x034  INSPECT_LO     RO*    --         payload bits 31:0 of the selected tag's sub-request
0x038  INSPECT_HI     RO*    --         bits 22:0: payload bits 54:32; bit 31: the tag is live
====== ============== ====== ========== ======================================================

Registers marked RO* live in the core domain. A read of one of them waits
for a handshake with the core domain (``apb_pready`` low for a few
``pclk`` cycles) and returns a value sampled during the access. While the
core domain is in reset, or if it enters reset during the access, the read
ends with ``apb_pslverr`` high and ``apb_prdata`` zero, and the core domain
is not touched. The APB side learns of a core reset through a synchronizer
(STATUS.CORE_RESET), so a read in the first four ``pclk`` cycles after a
core reset ends can still end with ``apb_pslverr``. Every other access ends in its first access-phase cycle
with ``apb_pslverr`` low. An access to an offset not listed ends with
``apb_pslverr`` high. INSPECT_LO and bits 22:0 of INSPECT_HI read the
payload of the tag's most recent allocation, and are undefined for a tag
that was never allocated since the core reset.

DEAD_TAG is set from the core domain and cleared by writing 1 to it. When a
set and a clear meet in one ``pclk`` cycle, the bit stays set. ERROR_TAG
changes only when DEAD_TAG goes from 0 to 1, so after several drops it
shows one of them; which one is free.

STATUS bits, CONTROL's effect and the error event cross between the clocks
through synchronizers, so each takes effect two to four cycles of the
receiving clock after it changes. An error event that comes while the one
before it is still crossing waits for its handshake, and takes effect up to
nine ``pclk`` and eight ``clk`` cycles after its beat leaves the return
FIFO.

Partition ports
---------------

The partition's ports are those of the top's write ports for its own
sub-partition, and the following toward the spine. All are on ``clk``.
``rst_n`` here is the top's synchronized core reset, used synchronously.

=================== ====== ====== =====================================================
Port                Dir    Width  Description
=================== ====== ====== =====================================================
``clk``             in     1      core clock
``rst_n``           in     1      synchronized core reset, active low
``scan_en``         in     1      scan shift enable
``scan_mode``       in     1      scan test mode
``scan_in``         in     8      scan chain inputs
``scan_out``        out    8      scan chain outputs
``beat_valid``      in     1      beat valid; needs a partition credit
``beat_data``       in     256    eight 32-bit lanes
``beat_slot``       in     4      warp slot
``beat_texel``      in     2      texel, and so slot SRAM
``beat_row``        in     2      lane group
``beat_lanes``      in     8      lane-valid mask
``beat_last``       in     1      last beat of its sub-request
``beat_format``     in     3      texel format
``beat_offset``     in     1      the slot's gather is an offset-array gather
``beat_swizzle``    in     12     component swizzle of the slot's gather
``beat_reg``        in     8      first destination register
``beat_mask``       in     32     lane mask of the slot's gather
``beat_credit``     out    1      one pulse returns one partition credit
``slot_free_valid`` out    1      one-cycle pulse: a slot is free
``slot_free_id``    out    4      the slot that is free
``rf_wr_valid``     out    4      write port valid, index *b*
``rf_wr_reg``       out    4 x 8  destination register
``rf_wr_row``       out    4 x 2  lane group
``rf_wr_mask``      out    4 x 8  lane write mask
``rf_wr_data``      out    4x256  eight 32-bit lanes
``rf_grant_bank``   in     4      register file grant
=================== ====== ====== =====================================================

The queue in ``beat_intake`` holds eight beats. After reset the partition
returns eight credits on ``beat_credit``, one per cycle, and then one for
each beat that leaves the queue. The top sends a beat only while it holds a
credit. A slot is complete once the beats with ``beat_last`` high that it
has written number one (plain Gather4) or four (offset-array gather). After
its drain has written row 3 on every port, ``slot_free_valid`` pulses once
with the slot number. The top allocates a slot only while it is free, so a
slot receives beats of one gather between two of its pulses.

Requests that meet
------------------

================================================ =================================================================
Case                                             Outcome
================================================ =================================================================
two beats for one row, back to back              merged in arrival order; the second sees the first's lanes (forwarded)
two beats for one lane of one row                the later beat's value is written
a beat for a row while a drain owns the macros   the beat waits in the partition queue; it is neither lost nor reordered
a partial beat read in the cycle a drain is      the beat's write completes first; the drain's first read waits for it
selected
a full or partial beat at the queue head from    it waits until the drain has taken its last row; no beat leaves the
the cycle a drain is selected                    queue head while a drain is selected or owns the macros
a drained slot and a new completion              the slot's completion state is cleared when its drain is selected, so a
                                                 slot is drained once for each gather
drains of two complete slots                     one after the other; the order between them is free
grants that differ between ports                 each port advances on its own grant; the macros read the next row only when every port has taken the current one
a return for a tag after its last beat           dropped, credit returned, DEAD_TAG set
a tag freed and allocated again                  allowed from the cycle after its last beat; later returns belong to the new sub-request
a slot freed and allocated again                 allowed from the cycle after its ``slot_free_valid`` pulse reaches the top
all 64 tags live, or every slot of the           the instruction waits in the intake until enough tags (one or four) and a slot in its partition are free; the intake takes one more instruction and then holds ``issue_ready`` low
target partition busy
APB read of a core-domain register during a      ends with ``apb_pslverr``; the core domain is not touched
core reset
APB write and a DEAD_TAG event in one cycle      DEAD_TAG stays set
================================================ =================================================================

Next stepping
-------------

The next stepping frees a slot when its drain starts. No port is added or
changed in width, and every rule above holds but the following.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Event
     - This revision
     - Next stepping
   * - ``slot_free_valid`` pulse, with the slot on ``slot_free_id``
     - the cycle after every port of the partition has transferred row 3
       of the slot
     - the cycle after the drain selects the slot
   * - the top allocates the slot again
     - from the cycle after the pulse, once the slot has been written
     - from the cycle after the pulse, while the slot may still drain
   * - STATUS.IDLE
     - 1 only once every slot has been written
     - can read 1 from the start of the last drain, while ports still
       hold rows of it

A beat of the slot's next gather that reaches the partition while the slot
drains waits at the queue head until every port has taken row 3 of the
slot from the SRAMs. It is neither lost nor written into a row that is
still to be drained. The write ports still write the rows of whole slots
in slot order, so on every port the next gather's rows follow row 3 of the
slot before.

A slot-free pulse, a slot that is allocated again and STATUS.IDLE no
longer show that a gather's registers have been written. An instruction
that waits in the intake for a slot in its partition leaves it earlier
than in this revision, by as long as the slot's drain takes, and the issue stage must judge whether a gather is
unfinished by the register file's writes.
