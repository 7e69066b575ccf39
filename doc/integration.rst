Integration notes
=================

One ``swizzler`` is placed in each shader core, between the issue stage,
the texture unit and the register file. Its die is about 500 by 222 um.
The texture unit's interface enters at the middle of the north edge, the
register file abuts the south edge, and the issue stage, APB and scan
connect on the west edge. Ports, word formats and registers are given in
*Interface*, and the structure, timing budgets and floorplan in
*Specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Port
     - ``func``
     - ``shift``
     - Requirement
   * - ``clk``
     - 893 ps
     - 10 ns
     - Core clock. Every port budget counts from the block's mean clock
       arrival at its port registers, so the chip's tree must clock the
       neighbours' interface registers at that arrival, within the skew
       that the chip allows. The block's insertion delay is in its
       Liberty view.
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB clock, asynchronous to ``clk``.

Both clocks must run while their reset is asserted, because every flop
other than the reset synchronizers resets on a clock edge.

Resets
------

``rst_n`` and ``presetn`` are independent, and either can be asserted
alone while the other domain keeps running. No order between them is
required.

``rst_n`` must be asserted together with the reset of the texture unit's
and the register file's sides of their interfaces. The texture unit drops
its credits and its outstanding sub-requests with it, and holds
``tex_req_ready`` low while it is in reset. It may leave reset later than
the block, because the block returns its initial credits only after it
has seen ``tex_req_ready`` high. A core reset leaves the APB registers as
they are. An APB reset leaves traffic running.

Both resets are asserted asynchronously and released through two-flop
synchronizers inside the block. In ``scan_mode`` the synchronizers pass
the reset inputs straight through, and the tester then controls both
resets directly.

Texture unit
------------

The block has an eight-entry return FIFO and gives the texture unit one
credit for each entry. The texture unit must keep these rules
(*Interface*, sections Return beats and Credits):

- It starts with no credits. After a core reset it receives eight credits
  on ``tex_ret_credit``, one per cycle, and then one for each beat that
  leaves the FIFO, dropped beats included.
- It sends a beat only while it holds a credit. To sustain one beat per
  cycle it must send within three cycles of a credit pulse.
- It returns only lanes that are active in the lane mask, and every active
  lane of every texel at least once, in any order.
- Every sub-request ends with exactly one beat with ``tex_ret_last``
  high, which is the last beat sent for that tag. A sub-request with no
  active lanes also sends this one beat.

A beat for a tag that is not live is dropped, its credit is returned, and
DEAD_TAG is set. Both directions have a budget of 450 ps, because the
texture unit sits across the core.

Register file
-------------

The register file abuts the south edge. Each partition has four write
ports, one per bank, and port *b* of partition *p* is index 4 *p* + *b*
of the top's buses. Register *r* is in bank *r* mod 4.

- A write happens in a cycle in which a port's ``rf_wr_valid`` and its
  ``rf_grant_bank`` bit are both high.
- A grant may be high while the port's valid is low, and then nothing
  happens. The register file may also grant only ports whose valid is
  high.
- Every port whose valid is high must be granted eventually. A port that
  is never granted stops its partition's drain, and the in-order return
  FIFO then stops the other partitions too.
- The grant must come from a register in the register file and reach the
  block's south pins within 330 ps of the clock. The block uses it in the
  same cycle to address the slot SRAMs.
- The write-port outputs come straight from flops and are valid at the
  south pins 893 - 360 = 533 ps after the clock, which leaves the
  register file 360 ps.

Grants are ignored while the core domain is in reset.

Issue stage
-----------

The issue stage sends instructions on ``issue_`` with a budget of 400 ps.
Gathers write their registers in any order, so the issue stage must not
send a gather whose destination registers (*d* to *d* + 3, modulo 256)
overlap those of an unfinished gather of the same warp. The block gives
no completion signal. A gather is finished once its slot has
written row 3 on all four write ports of its partition.

``issue_ready`` stays low while the core domain is in reset, while
CONTROL.ISSUE_ENABLE is 0, and while no slot in the target partition or
not enough tags are free.

Scan
----

Scan is full and muxed-D. In ``shift`` both clocks run at 10 ns,
``scan_en`` and ``scan_mode`` are 1, and the scan ports have a budget of
4 ns. In ``func`` both must be held at 0.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Chain
   * - 8 *p* + *k*, *p* = 0 to 3
     - ``clk``
     - chain *k* of partition *p* (``u_partition_``\ *p*)
   * - 32 to 38
     - ``clk``
     - the top's core-domain chains
   * - 39
     - ``pclk``
     - the top's APB chain

No chain is longer than 700 flops. The chain lengths follow the
synthesized flop counts. The data is inverted at
each flop, because ASAP7's scan flops have only an inverted output, and a
chain's polarity depends on its length. Both come from the final netlist.

Hand-off views
--------------

``make views`` writes the views of both levels under ``build/``. The
top's are for chip integration. The partition's are used by the top's
flow and are listed for completeness.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - ``swizzler``
     - ``swizzler_partition``
   * - GDS
     - ``build/swizzler/final/final.gds``
     - ``build/swizzler_partition/final/final.gds``
   * - LEF
     - ``build/swizzler/views/swizzler.lef``
     - ``build/swizzler_partition/views/swizzler_partition.lef``
   * - Liberty
     - ``build/swizzler/views/swizzler_ss.lib``, ``_tt.lib``,
       ``_ff.lib``
     - ``build/swizzler_partition/views/swizzler_partition_ss.lib``,
       ``_tt.lib``, ``_ff.lib``
   * - netlist
     - ``build/swizzler/views/swizzler.v``
     - ``build/swizzler_partition/views/swizzler_partition.v``
   * - SPEF
     - ``build/swizzler/views/swizzler.spef``
     - ``build/swizzler_partition/views/swizzler_partition.spef``
   * - SDC
     - ``build/swizzler/views/swizzler_func.sdc``, ``_shift.sdc``
     - ``build/swizzler_partition/views/swizzler_partition_func.sdc``,
       ``_shift.sdc``

The netlist is the routed one, with scan. One SPEF serves every corner,
because ASAP7 has one set of extraction rules. Each Liberty view is
written in a session that has only that corner loaded, to avoid giving the
fast view the slow corner's clock-to-output. The SDC views are written
from the committed constraints by mode after the clock tree, so their port
delays are plain numbers and they source no other file.

None of these views has been built from a routed database yet, because
the flow does not yet run past detailed placement.

Abstract pins
-------------

Positions below are at the partition estimate of 115 by 173 um, and move
with the partition's outline when the RTL freezes. The LEF is the
reference.

.. list-table::
   :header-rows: 1
   :widths: 10 45 10 35

   * - Edge
     - Ports
     - Pins
     - Placement
   * - north
     - ``tex_req_*``, ``tex_ret_*``
     - 375
     - middle of the edge, M5
   * - west
     - ``issue_*``, ``apb_*``, ``pclk``, ``presetn``, ``scan_*``
     - 295
     - within the top 44.5 um of the edge, M4
   * - south
     - ``rf_wr_*``, ``rf_grant_bank``
     - 4,416
     - four groups of 1,104, one under each partition, on M3 and M5
   * - chosen by the flow
     - ``clk``, ``rst_n``
     - 2
     - where the clock tree needs them

Each south pin lies directly below the matching partition pin, on the
same layer and track. Partition *p* spans x = 5 + 125 *p* to
120 + 125 *p* um, and the groups lie at 5 to 120, 130 to 245, 255 to 370
and 380 to 495 um. The register file's pins must line up with these.
Within a group each port's pins are together, under the part of the
crossbar that drives them.
