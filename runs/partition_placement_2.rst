Partition placement at 12 warp slots
====================================

``WARP_SLOTS`` was set to 12, and the partition was taken through the same
flow as in ``partition_placement_1`` to detailed placement at the slow corner,
with four threads. No flow file was changed for the run.

Commands
--------

.. code-block:: none

   make partition-ci partition-report PARTITION_THREADS=4
   signoff run signoff/swizzler_partition.toml --early build/swizzler_partition/layout/detail_place.odb -j 4

Results
-------

Synthesis gave 29,407 cells with 5,240 flops and 28 clock gates, against
29,992 cells and 5,464 flops at 16 slots. The floorplan started at 49.6% in
the unchanged outline, and the floorplan check passed every target: eight
chains of 655 flops, 56.0% to 63.8% free in the late change strips, and
1,460 pins in place. The check run with the macros asked for on the wrong
edges failed on all four, as it must.

============================== ================== ==================
Figure                         16 slots (run 1)   12 slots
============================== ================== ==================
cells (without taps)           31,397             30,685
flops (all SDFHx1, LVT)        5,464              5,240
buffers                        3,986 (1,448 at    3,836 (1,448 at
                               ports)             ports)
cell area                      4,434 um2          4,307 um2
placed utilization             52.7%              52.1%
LVT / RVT / SLVT cells         41.7 / 58.3 / 0%   41.0 / 59.0 / 0%
setup WNS, TNS (slow, ideal)   -14.4 ps, -93.4 ps -5.1 ps, -5.1 ps
hold WNS (slow, ideal)         8.0 ps             7.8 ps
placement overflow (GPL)       0.45% of tiles     0.37% of tiles
============================== ================== ==================

One endpoint misses, inside the placement target of -45 ps. The slot
pick path of run 1 no longer shows among the 30 worst. The ten worst paths
now start at the beat queue's read pointer::

   -5.1    12  u_beat_intake.read_pointer[1]$_SDFFE_PN0P_/QN  u_texel_unpack.decode_word[186]$_SDFF_PN0_/D
    3.1    11  rf_grant_bank[3]                                u_slot_ram_2.u_macro/addr_in[0]
    3.5    18  u_beat_intake.read_pointer[0]$_SDFFE_PN0P_/QN  u_texel_unpack.decode_word[113]$_DFF_P_/D

Each bit of the three-bit pointer selects among eight 276-bit entries and
reaches about 280 mux inputs through five buffers, 524 ps into the cycle.
A one-hot pointer kept in four copies, one for each quarter of the entry,
or a registered queue head would start the unpack decode from a flop. This
is a change to ``beat_intake`` and is left to the RTL.

Early sign-off
--------------

The early run passed lock, taps, exceptions and constrained, and failed
one item of sdc::

   fail load/shift: rf_wr_data[0], rf_wr_data[1000], rf_wr_data[1001] and 1089 more: 4 fF (above 0 and at least 6)

The configuration gave the 4 fF load of the write ports for ``func``
only, so in ``shift`` the 6 fF of the other ports applied. The constraints
set 4 fF in both modes, as *Specification*, section Port budgets, gives.
With a ``[[timing.port]]`` entry for the write ports' load in both modes
added to a copy of the configuration, the same run passed all five of its
checks (SIGNOFF PARTIAL).

Run time
--------

Synthesis took 103 s, floorplan 11 s, power grid 12 s, scan 43 s, global
placement 323 s, detailed placement 44 s and the timing report 26 s. The
early sign-off run took about 90 s on four threads.

Not checked
-----------

Clocks are ideal, hold is at the slow corner only, and no global route
was run, so routing overflow and DRC are not known. The SRAM figures rest
on the macros' typical-only view with a 10% derate and are estimates. IR
drop was not run.
