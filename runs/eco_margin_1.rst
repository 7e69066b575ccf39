The top's ECO mends a partition's capture with the flat difference in its margin
=================================================================================

Flat timing of ``clean_build_2``'s base revision missed hold by 0.6 ps at
FF in the functional mode, at ``rf_grant_bank[6]`` into
``u_partition_1/u_drain_control.rf_wr_valid[2]``, where the top's own
sign-off read +2.33 ps through the partition's view. The top's ECO makes
the buffer that clocks one partition alone a threshold voltage faster
when a pin of that partition falls under its hold margin of 2 ps, read
through the view; +2.33 ps was above it. The specification's budget
section allows about 4 ps by which flat timing reads worse than either
level alone, so commit a6035c7 has the step act below 2 + 4 = 6 ps. Its
first run stopped on an SRAM endpoint within the wider margin (the SRAMs
are blocks too, and their clock pin has another name); the step now
takes only the partitions.

Run
---

``eco_margin_1``: a copy of ``clean_build_2``'s build folder in a worktree
of a6035c7, ``make top-gds top-eco-gds top-picture top-eco-picture``.
The stamps reran only the top's ECO stage and what follows it, at both
revisions, since nothing else that a stage reads had changed. The ECO
(488 s) made the buffers that clock partitions 0 and 1 alone SLVT, where
``clean_build_2``'s made partition 0's alone; the rest of the ECO went as
there (169 cells to SLVT for setup, one hold delay cell, 7 nets routed
again). Revision B's top needed no ECO of its own (104 s).

Sign-off (signoff 1.6d, in the worktree outside the project's parent
folder, so the lock item was not applicable; ``--record``):

- ``top_signoff_12`` (``swizzler``): SIGNOFF OPEN, 27 checks passed,
  open on the port_buffers tool row alone. Setup +10.16 ps at SS; hold
  +29.21 ps at SS and +4.14 ps at FF (it was +2.33 ps); clock slew
  45.9 ps; IR drop 1.61%; 168.93 mW.
- ``top_eco_signoff_5`` (``swizzler_eco``): SIGNOFF OPEN, 28 passed, open
  on the same tool row alone. Setup +10.16 ps, hold +4.14 ps at FF,
  168.73 mW, IR drop 1.61%.

``checks_12`` (``make -k checks checks-eco`` in the worktree, 1,609 s)
passed every own check on both revisions: the four-state reset
simulation, the scan shift simulation through every chain, the targets
(SLVT 7.0% and 6.9% in the partition, 1.4% in the top; boundary skew
-18.3 and -18.4 ps), the floorplan targets (29 of 29), the ``rf_*`` stubs
(4,416 of 4,416) and flat timing:

.. code-block:: none

   base revision
   corner mode       setup_ps      hold_ps  unannotated       partly     max_slew      max_cap   max_fanout
   SS     func            1.6         20.1            0            0            0            0            0
   SS     shift        4831.8         28.7            0            0            0            0            0
   FF     func          198.7          0.6            0            0            0            0            0
   FF     shift        5223.2          4.1            0            0            0            0            0
   PASS flat-timing

   revision B
   SS     func           14.8         20.0            0            0            0            0            0
   SS     shift        4898.0         28.7            0            0            0            0            0
   FF     func          201.4          0.8            0            0            0            0            0
   FF     shift        5257.6          4.1            0            0            0            0            0
   PASS flat-timing

The hand-off views were not built again on these tops: ``handoff_6``
stands, on ``clean_build_2``'s tops, which differ from these in the
threshold voltage of one clock buffer of the base top.

CI
--

``.ci/run`` ran once on a clean clone of f02622a with an empty HOME and a
bare PATH: 11 steps passed, none failed, in 756 s.
