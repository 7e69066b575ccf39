Integration notes
=================

One ``swizzler`` is placed in each shader core, between the issue stage,
the texture unit and the register file. Its die is 507.744 by 224.64 um.
The texture unit's interface enters at the middle of the north edge, the
register file abuts the south edge, and the issue stage, APB and scan
connect on the west edge. The four partitions (``u_partition_0`` to
``u_partition_3``, each 117.072 by 175.5 um) stand in a row at x = 4.608,
131.760, 258.912 and 386.064 um, 5.04 um above the south edge. Ports,
word formats and registers are given in *Interface*, and the structure,
budgets and floorplan in *Specification*.

Two revisions are handed off. The base revision is ``swizzler`` with
``swizzler_partition``. Revision B (``swizzler_eco`` with
``swizzler_partition_eco``) carries the late change. It has the same
pins, outline and top-level layout, and differs at the ports only in the
slot-free timing given in Revision B below.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 893 ps
     - 10 ns
     - everything but the APB registers
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB registers and their synchronizers, asynchronous to ``clk``

Every port budget counts from the block's mean clock arrival at its port
registers, so the chip's tree must clock the neighbours' interface
registers at that arrival. The arrival below is measured from each clock
pin to the mean of the top's own registers, on the extracted layout and
with no driver at the pin. The partitions' registers are clocked within
30 ps of the top's (Specification, Clock tree and power). The clock tree
path that the Liberty views state (155 ps for ``clk`` at SS) is the
model's shortest path to a register and must not be used to balance the
tree.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock pin
     - SS
     - TT
     - FF
     - Source
   * - ``clk``
     - 408.5 ps
     - 306.5 ps
     - 248.8 ps
     - ``handoff_7``
   * - ``pclk``
     - 110.8 ps
     - 89.4 ps
     - 76.9 ps
     - ``handoff_7``

The hand-off writes these figures to ``swizzler_clock.txt`` beside the
views. Both clocks must run while their reset is asserted, because every
flop other than the reset synchronizers resets on a clock edge. ``pclk``
may stop while ``presetn`` is high. The core domain runs on, and an error
event waits until ``pclk`` runs again.

Port budgets
------------

Budgets are external delays, counted from the mean clock arrival above.
Hold budgets are 0 ps on every port. The views' constraints drive every
input with ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 12 18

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
     - 6 fF on ``rf_wr_*``
     -
   * - ``scan_out`` in ``func``
     - out
     - 100 ps
     - 6 fF
     - west

The write-port outputs come straight from flops inside the partitions and
reach the south pins through straight stubs with no cell, so they are
valid 893 - 360 = 533 ps after the clock. The grant is used in the same
cycle to address the slot SRAMs, so it must come from a register in the
register file and reach the south pins within 330 ps.

Resets
------

``rst_n`` and ``presetn`` are independent, and either can be asserted
alone while the other domain keeps running. Both are asserted
asynchronously and released through two-flop synchronizers inside the
block. ``rst_n`` must be asserted together with the reset of the texture
unit's and the register file's sides of their interfaces. The texture
unit drops its credits and its outstanding sub-requests with it, and
holds ``tex_req_ready`` low while it is in reset. A core reset leaves the
APB registers as they are, and an APB reset leaves traffic running. In
``scan_mode`` the synchronizers pass the reset inputs straight through.

Texture unit
------------

The block has an eight-entry return FIFO and gives the texture unit one
credit for each entry (*Interface*, sections Return beats and Credits).

- The texture unit starts with no credits. After a core reset it receives
  eight credits on ``tex_ret_credit``, one per cycle, once
  ``tex_req_ready`` has been seen high, and then one for each beat that
  leaves the FIFO, dropped beats included.
- It sends a beat only while it holds a credit. To sustain one beat per
  cycle it must send within three cycles of a credit pulse.
- It returns only lanes that are active in the lane mask, and every active
  lane of every texel at least once, in any order.
- Every sub-request ends with exactly one beat with ``tex_ret_last``
  high, which is the last beat sent for that tag.

A beat for a tag that is not live is dropped, its credit is returned, and
DEAD_TAG is set.

Register file
-------------

Each partition has four write ports, one per bank, and port *b* of
partition *p* is index 4 *p* + *b* of the top's buses. Register *r* is in
bank *r* mod 4. A write happens in a cycle in which a port's
``rf_wr_valid`` and its ``rf_grant_bank`` bit are both high. A grant may
be high while the valid is low, and then nothing happens. Every port whose
valid is high must be granted eventually, because a port that is never
granted stops its partition's drain, and the in-order return FIFO then
stops the other partitions too. Grants are ignored while the core domain
is in reset.

Issue stage
-----------

Gathers write their registers in any order, so the issue stage must not
send a gather whose destination registers (*d* to *d* + 3, modulo 256)
overlap those of an unfinished gather of the same warp. The block gives
no completion signal, and a gather is finished once its slot has written
row 3 on all four write ports of its partition. ``issue_ready`` stays low
while the core domain is in reset, while CONTROL.ISSUE_ENABLE is 0, and
while both entries of the intake are full. An instruction waits there
until enough tags and a slot in its partition are free.

Scan
----

Scan is full and muxed-D. In ``shift`` both clocks run at 10 ns and
``scan_en`` and ``scan_mode`` are 1. In ``func`` both must be held at 0,
and the chain inputs low.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Chain
   * - 8 *p* + *k*, *p* = 0 to 3
     - ``clk``
     - chain *k* of partition *p*
   * - 32 to 38
     - ``clk``
     - the top's core-domain chains
   * - 39
     - ``pclk``
     - the top's APB chain

No chain is longer than 700 flops. The data is inverted at each flop,
because ASAP7's scan flops have only an inverted output, so a chain's
polarity depends on its length. Both come from the final netlist.

Pins
----

The table gives the top's pin shapes by interface, edge and layer. It is
written by ``make handoff`` (``flow/handoff/pins.tcl``) from the final
database, to ``build/handoff/swizzler/reports/pins.rst``, and copied here
from run ``handoff_1``. Positions are x for the north and south edges and
y for the west edge, at the shapes' centres. Revision B has the same pins.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 12 12

   * - Ports
     - Edge
     - Layers (shapes)
     - From (um)
     - To (um)
   * - ``clk``, ``rst_n``
     - north
     - M3 (1), M5 (1)
     - 253.740
     - 253.881
   * - ``issue_*``
     - west
     - M4 (130)
     - 211.164
     - 223.548
   * - ``apb_*``, ``pclk``, ``presetn``
     - west
     - M4 (83)
     - 203.196
     - 211.068
   * - ``scan_*``
     - west
     - M4 (82)
     - 195.324
     - 203.100
   * - ``tex_req_*``
     - north
     - M3 (60), M5 (38)
     - 229.905
     - 242.361
   * - ``tex_ret_*``
     - north
     - M3 (170), M5 (107)
     - 242.505
     - 277.836
   * - ``rf_wr_*``, ``rf_grant_bank`` of partition 0
     - south
     - M3 (639), M5 (465)
     - 5.193
     - 121.149
   * - ``rf_wr_*``, ``rf_grant_bank`` of partition 1
     - south
     - M3 (639), M5 (465)
     - 132.345
     - 248.301
   * - ``rf_wr_*``, ``rf_grant_bank`` of partition 2
     - south
     - M3 (639), M5 (465)
     - 259.497
     - 375.453
   * - ``rf_wr_*``, ``rf_grant_bank`` of partition 3
     - south
     - M3 (639), M5 (465)
     - 386.649
     - 502.605
   * - ``VDD``, ``VSS``
     - die face
     - M7 (382)
     - 1.849
     - 505.895
   * - ``VDD``, ``VSS``
     - west
     - M1 (817), M2 (817), M6 (164)
     - 3.240
     - 223.560

Each south pin lies directly below the matching partition pin, on the
same layer and track, so the register file's pins must line up with the
partition pins above them. Within a group each port's pins are together,
under the part of the crossbar that drives them. The supply is taken from
the M7 straps, and the M1, M2 and M6 shapes on the west edge are the ends
of the rails and straps.

Supply and IR drop
------------------

The block has one supply, ``VDD`` at 0.7 V (TT) and ``VSS``. The grid is
fed at 60 points a net on the M7 straps, where the bumps' via stacks must
land. They form 12 columns 42.384 um apart, a third of the partition
pitch, so that each partition has a column on its centre line, and five
rows about 50 um apart, one of them over the spine.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Net
     - Columns, x (um)
     - Rows, y (um)
   * - ``VDD``
     - 21.128 + 42.384 *k*, *k* = 0 to 11
     - 12.417, 61.017, 115.017, 163.617, 212.293
   * - ``VSS``
     - 20.392 + 42.384 *k*, *k* = 0 to 11
     - 12.033, 60.633, 114.633, 163.233, 211.653

The points are written by ``flow/swizzler/feeds.tcl`` from the grid, and
the hand-off writes them again to ``reports/feed_points.toml``. Static IR
drop is at most 3% of the supply per rail. Because the drops of the two
levels add, the limit is shared as 1.0% (7 mV) inside a partition and
2.0% (14 mV) in the top's grid, which carries the current of all four
partitions (Specification, Clock tree and power).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Analysis
     - Power
     - Partition, VDD / VSS
     - Top, VDD / VSS
     - Run
   * - sign-off, workload activity
     - 35.3 mW a partition, 168.9 mW in all
     - 0.44% / 0.34%
     - 1.61% (worst rail)
     - ``clean_build_3``, ``top_signoff_13``
   * - hand-off, vectorless activity
     - 60.3 mW a partition, 278.6 mW in all
     - 0.72% / 0.54%
     - 2.26% / 2.20%
     - ``handoff_7``

All these figures are estimates, because the SRAMs' power is the
specification's assumed 4 mW for each ``fakeram7_64x256`` and 2 mW for
each ``fakeregfile_64x64``, and the top draws each partition's current at
its supply pins as one figure. The hand-off's vectorless activity (the
timer's default input activity, propagated through the logic) asks 1.7
times the workload's power, and the top's drop then exceeds its 2.0%
share. Under it the drop at the partitions' pins is at most 11.88 mV
(1.70%), so a cell inside a partition sees at most 11.88 + 5.06 = 16.9 mV
(2.4%), within the 3% limit. The worst drop lies in the spine above the
channel between partitions 1 and 2 and in that channel, near the clock
pins.

.. image:: images/swizzler_ir_VDD.png
   :alt: drop on the top's M6 shapes, highest in the middle of the spine and in the channel between partitions 1 and 2

.. image:: images/swizzler_partition_ir_VDD.png
   :alt: drop on the partition's M1 rails, highest in the channel between the SRAM columns

The maps show the VDD drop of run ``handoff_7`` on the top's M6 shapes
(the spine's straps and the partitions' supply pins) and on the
partition's M1 rails. The VSS maps (``swizzler_ir_VSS.png``,
``swizzler_partition_ir_VSS.png``) stand beside them in ``doc/images``.
``make handoff-images`` copies all of them from the hand-off's reports,
where ``flow/handoff/ir.tcl`` draws them with the OpenROAD heat map, and
cuts them to 32 colours. ``flow/handoff/congestion.tcl`` draws the
routing maps below in the same way.

Global routing
--------------

The hand-off routes each level's global-route database again with the
flow's own layers and adjustments and reports the usage by layer. Neither
level overflows, between the slot SRAMs or elsewhere (run ``handoff_7``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - top
     - 20.5%
     - 9.2%
     - 16.2%
     - 4.9%
     - 13.7%
     - 0.2%
   * - partition
     - 42.4%
     - 52.3%
     - 40.8%
     - 39.1%
     - 18.6%
     -

.. image:: images/swizzler_congestion.png
   :alt: global-route usage of the top, high over the partitions, which leave only M7 free, and in the middle of the spine

.. image:: images/swizzler_partition_congestion.png
   :alt: global-route usage of the partition, highest in the channel between the SRAM columns and over the SRAMs

Over the partitions the top has only M7, and over the SRAMs the partition
has only M5 and M6, so those areas read near full in the maps. Revision B
keeps both levels' global routing: the top's layout is the base top's,
and the late change routed its 83 changed nets in the partition's
detailed routing alone (run ``partition_late_eco_3``).

Revision B
----------

Revision B frees a slot when its drain starts (Specification, Late
change). No port is added or changed in width, and every pin, the
outline and the clock trees are those of the base revision.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Event
     - Base revision
     - Revision B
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

``slot_free_valid`` and ``slot_free_id`` are partition ports toward the
spine, inside the block, so the chip sees the change only through timing.
A slot-free pulse, a reallocated slot and STATUS.IDLE no longer show that
a gather's registers have been written, so the issue stage must judge
whether a gather is unfinished by the register file's writes
(*Interface*, section Next stepping). A beat of the next gather waits in
the partition until the old slot's rows have all been taken, and the
write ports still write whole slots in slot order.

The partition's layout gains 13 cells and loses 12 registers and 59 dead
gates, and no cell moves (run ``partition_late_eco_3``). The top's layout
is the base top's, timed again on revision B's partition views by
``flow/top_eco.mk``.

Timing at hand-off
------------------

The hand-off times the top in both modes at every corner, on its own
extracted layout and with the partitions by their Liberty views (run
``handoff_7``, base revision). The figures rest on the partition's timing
model and on the SRAMs' typical-only views, so they are estimates. Total
negative slack is 0 ps in every row.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
   * - ``func``
     - SS
     - +10.29 ps
     - +29.21 ps
   * - ``func``
     - TT
     - +141.55 ps
     - +16.05 ps
   * - ``func``
     - FF
     - +213.87 ps
     - +4.14 ps
   * - ``shift``
     - SS
     - +5,129.94 ps
     - +29.21 ps
   * - ``shift``
     - TT
     - +5,324.13 ps
     - +16.22 ps
   * - ``shift``
     - FF
     - +5,425.86 ps
     - +1.02 ps

Every row passes. The worst hold in ``shift`` at FF lies at
``u_partition_0/rf_grant_bank[2]`` (+1.02 ps; partition 1's reads
+1.89 ps). The partition's view gives each
grant pin the hold arc of the registers' D pins, which scan shift
deselects, so the view reads that row more pessimistically than the
layout: flat timing across both levels, which sees the scan multiplexers
under case analysis, finds +4.1 ps at FF in ``shift`` (run ``checks_13``).
Before the top's ECO allowed for the flat difference at these pins, the
row read -1.14 ps at ``u_partition_1/rf_grant_bank[2]`` (run
``handoff_6``).

Hand-off views
--------------

``make handoff`` writes the views and reports of both revisions under
``build/handoff``. ``make handoff-base`` and ``make handoff-eco`` build
one revision, and ``handoff-base-views``, ``-timing``, ``-ir`` and
``handoff-congestion`` a part of it. The top's views are for chip
integration. The partition's abstract is written by its own flow (``make
partition-handoff``, ``make partition-eco-handoff``) and is listed because
the top's views rest on it.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - Base revision
     - Revision B
   * - GDS
     - ``build/handoff/swizzler/swizzler.gds``
     - ``build/handoff/swizzler_eco/swizzler.gds``
   * - LEF
     - ``build/handoff/swizzler/swizzler.lef``
     - ``build/handoff/swizzler_eco/swizzler.lef``
   * - Liberty
     - ``build/handoff/swizzler/swizzler_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``build/handoff/swizzler_eco/swizzler_ss.lib``, ``_tt.lib``,
       ``_ff.lib``
   * - netlist
     - ``build/handoff/swizzler/swizzler.v``
     - ``build/handoff/swizzler_eco/swizzler.v``
   * - SPEF
     - ``build/handoff/swizzler/swizzler_ss.spef``, ``_tt.spef``,
       ``_ff.spef``
     - ``build/handoff/swizzler_eco/swizzler_ss.spef``, ``_tt.spef``,
       ``_ff.spef``
   * - SDC
     - ``build/handoff/swizzler/swizzler_func.sdc``, ``_shift.sdc``
     - ``build/handoff/swizzler_eco/swizzler_func.sdc``, ``_shift.sdc``
   * - clock arrival
     - ``build/handoff/swizzler/swizzler_clock.txt``
     - ``build/handoff/swizzler_eco/swizzler_clock.txt``
   * - checksums
     - ``build/handoff/swizzler/views.sha256``
     - ``build/handoff/swizzler_eco/views.sha256``
   * - partition LEF, Liberty
     - ``build/swizzler_partition/views/swizzler_partition.lef``,
       ``swizzler_partition_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``build/swizzler_partition_eco/views/`` (same names)
   * - partition GDS
     - ``build/swizzler_partition/final/final.gds``
     - ``build/swizzler_partition_eco/final/final.gds``

Each Liberty view is written in a session with only its corner loaded,
from the functional constraints without the input driver, because
``write_timing_model`` folds the driver into every arc. Each input pin
of a Liberty view carries a ``max_transition``: the tightest Liberty limit
of the cells that the pin drives, less the slew that the block's own wire
from the pin adds before them at that corner, so that the level above
judges the slew of its net at the pin, and not only at its driver. In the
base revision's views (run ``handoff_7``, SS), 445 of the top's 474 driven
inputs allow 300 ps or more. 29 allow less, down to 130.0 ps at
``apb_paddr[5]``: the APB inputs, ``pclk``, ``presetn``, ``issue_valid``
and 14 of the ``issue_data`` inputs, whose first buffer stands 77 to 107 um
inside the die, a long-wire buffer of the top's repair in place of a buffer
at the pin. The chip's driver of such a pin must meet its limit. The SDC of each
mode is the committed constraints as read on the routed layout, so each
port delay names the register clock pin nearest the mean arrival
(``-reference_pin``) and the SDC is read with the netlist. The SPEF is
extracted once, and the three corners' files hold the same values,
because ASAP7 has one set of extraction rules. ``views.sha256`` lists
the checksum of every view, the partition's among them.

The reports stand in ``build/handoff/LEVEL/reports``, for the levels
``swizzler``, ``swizzler_partition``, ``swizzler_eco`` and
``swizzler_partition_eco``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Report
     - Content
   * - ``timing_func.txt``, ``timing_shift.txt``
     - worst slack and total negative slack of setup and hold at SS, TT
       and FF, the ten worst endpoints of each path group and the worst
       path in full, on the extracted layout (``_summary.txt`` holds the
       first lines)
   * - ``ir.txt``, ``ir_VDD.png``, ``ir_VSS.png``
     - worst and average drop of each rail, the worst cell and, at the
       top, the worst drop at each partition's pins, with the power taken
       (``ir_VDD.csv`` and ``ir_VSS.csv`` hold every cell's voltage)
   * - ``congestion.txt``, ``congestion.png``
     - global-route resource, demand and overflow by layer
   * - ``pins.rst``
     - the pin table above (top only)

What the views leave out
------------------------

- The Liberty views are timing models with no power. Paths inside the
  block appear only as arcs between ports, and arcs that pass an SRAM
  rest on its typical-only Liberty view with a 10% derate at every corner,
  so they are estimates. Paths inside the partitions rest on the
  partition's own timing model in the same way. Flat timing across both
  levels is the project's own check (run ``checks_13``).
- The GDS holds the SRAMs (``fakeram7_64x256``, ``fakeregfile_64x64``) as
  empty cells, because the kit has no layout for them.
- The LEF is an abstract. It blocks M1 to M7 over the whole die and holds
  no antenna data.
- The SPEF holds the top's own nets. The partitions' nets are in the
  partition's SPEF of the same corner (``build/swizzler_partition/views``),
  to be read with ``-path u_partition_N``. It holds no coupling
  capacitance.
- The netlist has no fill, decap or tap cells, and holds each partition
  as one instance of ``swizzler_partition``, whose netlist is
  ``final.v`` in the partition's views.
- The views carry no power intent, because the block has one supply.
- The IR figures rest on assumed SRAM power and, in the hand-off, on
  vectorless activity, as given above.
