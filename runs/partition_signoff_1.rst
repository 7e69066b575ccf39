Partition sign-off, first full run
==================================

The whole sign-off was run on the partition's final database and GDS from
``partition_route_2``, with its two router markers, at commit 05605e9.

.. code-block:: none

   signoff run signoff/swizzler_partition.toml -j 8

The verdict was SIGNOFF FAIL, with 20 checks passed (among them drc, lvs,
equiv, rtl, crossings, power, sdc and mutants). The run took 38 minutes.

=========== ============================================================
Check       Result
=========== ============================================================
structure   8 constant outputs (``rf_wr_reg`` bits 0 and 1 of each port)
            and the unread ``scan_mode``, not yet listed
gatesim     0 of 24: from random start 3, outputs not quiet two cycles
            into reset
electrical  104 pins over the 320 ps slew limit at SS, worst 375 ps
slack       setup -29.7 ps (45 endpoints, into SRAM write data), hold
            -4.2 ps at FF (7 endpoints)
clocks      port skew 50.5 ps against 44.65 ps, 17 of 1,503 port
            registers (``u_drain_control.taken[0]`` clocked 50 ps late)
ir          0.49% against 1.0%, so its pending row had to go
routing     the route's two M4 spacing markers
record      no runs/signoff.csv yet
=========== ============================================================

Cause and fix
-------------

The constant outputs are the bank index, which a write port always
carries. They and the unread ``scan_mode`` are now listed under
``[[allow]]`` with their reasons.

The gate-level failure came from the testbench. The reset synchronizers
clear on the falling edge of their reset, and the testbench held
``rst_n`` and ``presetn`` low from time zero. Whether the synchronizers
started cleared then depended on the random start. Each run now opens with
the resets high for 0.1 ns. With that, gate-level simulation passed 24 of
24 in a run of that check alone.

The slew, setup and hold misses were left to the ECO stage
(``partition_eco_1``), which did not finish, so they stand in
signoff/pending.
