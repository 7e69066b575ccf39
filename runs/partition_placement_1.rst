Partition placement on the first complete RTL
=============================================

The first complete RTL of ``swizzler_partition`` was taken through the
partition flow to detailed placement at the slow corner, with four threads.
The run sized the outline, settled that the placement stage does no timing
repair, and gave the first list of long paths for the RTL.

Commands
--------

.. code-block:: none

   make partition-ci partition-report BUILD=<build folder>
   signoff run signoff/swizzler_partition.toml --early <build folder>/swizzler_partition/layout/detail_place.odb

Synthesis
---------

Yosys (through ORFS, ``CORNER=WC``, SLVT and ``DFFHQx4`` barred) gave 29,992
cells with 5,464 flops, all ``DFFHQNx1`` in LVT, and 32 clock gates. The
standard cells cover 3,900 um2 and the four slot SRAMs 6,224 um2, against the
specification's estimate of 3,700 um2 and 6,220 um2.

Outline
-------

The estimate's outline (115.2 by 172.8 um) would have started at 51.7%. The
outline was sized again from 50% starting utilization over the core, with
the die kept at 3:2 and snapped to the M5 track and row grids.

============================ ================= =================
Figure                       estimate outline  sized outline
============================ ================= =================
die (um)                     115.2 x 172.8     117.072 x 175.5
core area (um2)              19,584            20,218
starting utilization         51.7%             50.1%
channel between pin rows     48.2 um           50.1 um
north band                   27.0 um           29.7 um
south band                   50.0 um           50.0 um
============================ ================= =================

Results
-------

The floorplan check passed every target: 50.1% at the start, 3:2 outline,
macros flush west (MY) and east (R0), no cell in the 2 um halos, 55.9% to
62.7% free in the four strips beside the macro pins (15% needed), 1,460 pins
on their edges and layers, supply pins on M6 only, and eight chains of 683
flops on ``clk``. The chains leave room for 136 more flops (17 a chain) before
the limit of 700. The same check run with ``tests/cases/floorplan_macros_swapped.tcl``
failed on all four macros, as it must.

============================== ==========================
Figure                         detailed placement
============================== ==========================
cells (without taps)           31,397
flops (all SDFHx1, LVT)        5,464
buffers                        3,986 (1,448 at ports)
cell area                      4,434 um2
placed utilization             52.7%
LVT / RVT / SLVT cells         41.7% / 58.3% / 0%
setup WNS, TNS (slow, ideal)   -14.4 ps, -93.4 ps
hold WNS (slow, ideal)         8.0 ps
placement overflow (GPL)       0.45% of tiles
============================== ==========================

The worst slack is inside the placement target of -45 ps, so the placement
stage keeps ``repair_design`` and does no ``repair_timing``. The remaining
misses are long paths in the RTL:

======== ===== ============================================= ============================================
Slack    Depth Path                                           What it does
======== ===== ============================================= ============================================
-14.4 ps 17    ``u_slot_merge.gen_slot[13].complete`` to      completion flags through the drain's slot
               ``u_drain_control.port_select[18]``            pick and the selected slot's context into the
                                                              port selects, in one cycle
-10.5 ps 18    ``u_beat_intake.read_pointer[0]`` to           queue read mux (eight entries, bypass) and
               ``u_texel_unpack.decode_word[144]``            the first unpack decode in one cycle
-7.5 ps  10    ``rf_grant_bank[0]`` to                        the grant from the south pins to the read
               ``u_slot_ram_2.u_macro/addr_in[4]``            address, 340 ps into the cycle
======== ===== ============================================= ============================================

From the report at the slow corner::

   -14.4    17  u_slot_merge.gen_slot[13].complete$_SDFFE_PP0P_/QN u_drain_control.port_select[18]$_DFF_P_/D
   -10.5    18  u_beat_intake.read_pointer[0]$_SDFFE_PN0P_/QN      u_texel_unpack.decode_word[144]$_DFF_P_/D
    -7.5    10  rf_grant_bank[0]                                   u_slot_ram_2.u_macro/addr_in[4]

The first path reaches 392 ps after six gates of the slot pick and a buffer
to 17 loads, and takes ten more levels to the port selects. A register on the
picked slot number, or a precomputed next pick, removes most of it. The grant
path is 10 cells deep behind a pin that is reached 340 ps into the cycle.

Run time
--------

A rerun from an empty build folder gave the same netlist and figures. In it,
synthesis took 98 s, floorplan 11 s, power grid 11 s, scan 33 s, global
placement 209 s, detailed placement 30 s and the timing report 19 s. The flow
through global placement takes about 6 minutes, and with detailed placement
and both runs of the floorplan check about 7.

Not checked
-----------

Clocks are ideal and no global route was run, so routing overflow and DRC
are not known, and hold is at the slow corner only. The SRAM figures rest on
the macros' typical-only view with a 10% derate and are estimates. The
sign-off command's early run passed lock, taps, exceptions and constrained,
and failed its sdc check only because the configuration has no
``[[timing.port]]`` entries yet. With entries for the partition's budgets
added to a copy of the configuration, the same early run passed all five of
its checks (SIGNOFF PARTIAL). IR drop was not run.
