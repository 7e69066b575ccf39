Partition sign-off, second full run
===================================

The whole sign-off was run again on the same final database and GDS as
``partition_signoff_1`` (``partition_route_2``). This time the bank-index
outputs and ``scan_mode`` were listed under ``[[allow]]``, and the
testbench opened each run with a reset assertion edge (commit 52944d5). The
run shared the machine with the top's detailed route and the partition's
ECO, and took 78 minutes with four jobs.

.. code-block:: none

   signoff run signoff/swizzler_partition.toml -j 4

The verdict was SIGNOFF FAIL, with 23 checks passed. It failed clocks,
electrical and record, and left routing and slack open. Structure now
passes 7 of 7 items and gate-level simulation 24 of 24. The figures of the
failing checks are those of the first run.

================================ ============================================
Figure                           Result
================================ ============================================
cells (synthesis, placed)        29,403, 36,420 with taps and fill
registers                        5,240
utilization                      55.5% of the core
setup, SS                        -29.7 ps, 45 endpoints, TNS -491 ps
hold, FF                         -4.2 ps, 7 endpoints
clock latency, skew (SS)         288 ps, 78 ps
port skew (SS)                   50.5 ps against 44.65 ps
slew                             104 pins over 320 ps at SS
router markers, drc              2, 0
power (TT, workload)             34.8 mW, of which 28.9 mW in the slot SRAMs
IR drop                          0.49% (3.4 mV) against 1.0%
coverage, mutants                100% lines and branches, 29 of 30 and 17 of
                                 20 in control logic
================================ ============================================

Four mutants survived, each in the reset term of a clock gate's enable:
``u_slot_merge.u_stage_gate`` with its reset stuck at 0, and the resets
of the gates in ``u_texel_unpack``, ``u_beat_intake`` (entry 4) and
``u_slot_context`` (slot 11) stuck at 1. The testbench does not yet see a
gate that stays shut through reset at those places.

Not checked
-----------

The run was made without ``--record``, so record fails for want of
runs/signoff.csv. The partition's own bench is the top's, so its mutant
figure for control logic (85%) counts only mutants inside the partition.
