Both revisions built from an empty folder, with the late change's budget judged by sign-off
===========================================================================================

The locked limits of the late change's partition now carry two goals,
``cells_added`` at most 150 and ``cells_moved`` at most 300. The build
folders of ``clean_build_3`` were gone with the machine, so the ECO's
database was built again, with everything else, before its sign-off could
judge those goals.

Build
-----

A fresh clone of bde884f (the commit that copies the new lock) beside the
project's checkout, so that sign-off's lock item compared the lock, with
its build folder an empty folder on the local disk:

.. code-block:: none

   git clone ... && ln -s <empty folder> build
   make -j4 signoff SIGNOFF_FLAGS=--record PARTITION_SIGNOFF_THREADS=4     (clean_build_4)
   git pull (to 24f647e)
   make frozen-macros-eco frozen-macros-eco-bad                            (checks_14)
   make -j3 handoff                                                        (handoff_8)

bde884f differs from 5a55e24, the commit of ``clean_build_3``, in records,
documents, the trace script that no stage reads, and the lock. ``make
signoff`` began at 16:48 and ended after 10,800 s with exit status 0:
both partitions SIGNOFF PASS, both tops SIGNOFF OPEN on the port_buffers
tool row alone, and every own check of that commit passed on both
revisions. The clone was then brought to 24f647e, which adds the macro
check and changes no stage's inputs, and the two macro targets and the
hand-off ran on the same folder. ``.ci/run`` on another clone of 24f647e
(``ci_24f647e``) ran beside the build's partition flow.

Results
-------

Every figure repeated ``clean_build_3``:

- ``swizzler_partition``: SIGNOFF PASS, 28 passed (lock compared), setup
  +5.34 ps, hold +0.236 ps at FF, 39,147 placed cells, 35.28 mW, IR drop
  0.44%, clock slew 36.3 ps.
- ``swizzler_partition_eco``: SIGNOFF PASS, 29 passed (lock compared),
  setup +14.593 ps, hold +0.776 ps at FF, 39,089 placed cells. Its goals
  item now judges the late change's budget:

  .. code-block:: none

     goals   die_area_um2   20546 (at most 20550)
             cells_added    13 (at most 150)
             cells_moved    0 (at most 300)
     frozen  pins 0 changes, pin_order 0 changes, outline 0 changes,
             clock_tree 0 changes (frozen.except allows 12 changes)
             figures: cells_added 13, cells_removed 71, cells_resized 0,
             cells_moved 0, nets_rerouted 154

- ``top_signoff_14`` (``swizzler``): SIGNOFF OPEN, 28 passed (lock
  compared), open on the port_buffers tool row alone, which signoff 1.6d
  still lists as before (4,384 of the 4,416 ``rf_*`` ports). Setup
  +10.155 ps at SS; hold +29.21 ps at SS, +4.142 ps at FF; 17,020 placed
  cells, 168.93 mW, IR drop 1.61%, clock slew 45.9 ps.
- ``top_eco_signoff_7`` (``swizzler_eco``): SIGNOFF OPEN, 29 passed, open
  on the same tool row alone; setup +10.155 ps, hold +4.142 ps at FF,
  168.73 mW, IR drop 1.61%; no ECO of its own.

runs/signoff.csv, rewritten by the four runs' ``--record``, is byte for
byte the committed file, and so are the partition's and the top's
pictures that the build drew.

``checks_14`` is ``make checks`` and ``make checks-eco`` as run by ``make
signoff`` at bde884f, and the macro targets at 24f647e. All passed: the
four-state reset simulation, the scan shift simulation through every
chain of both levels, the floorplan targets (29 of 29), the ``rf_*`` stubs
(4,416 of 4,416), the targets (SLVT 7.0% and 6.9% in the partition, 1.4%
in the top; boundary skew -18.3 and -18.4 ps; channels 10.08 um) and flat
timing, with the table of ``checks_13``:

.. code-block:: none

   base revision
   corner mode       setup_ps      hold_ps  unannotated       partly     max_slew      max_cap   max_fanout
   SS     func            1.6         20.1            0            0            0            0            0
   SS     shift        4831.8         28.7            0            0            0            0            0
   FF     func          198.7          0.6            0            0            0            0            0
   FF     shift        5223.2          4.1            0            0            0            0            0

   revision B
   SS     func           14.8         20.0            0            0            0            0            0
   SS     shift        4898.0         28.7            0            0            0            0            0
   FF     func          201.4          0.8            0            0            0            0            0
   FF     shift        5257.6          4.1            0            0            0            0            0

The macro check of the late change, on the ECO's final database against
the base partition's final database, and its failing case on a copy with
the slot SRAM of texel 1 moved one row up:

.. code-block:: none

   INFO u_slot_ram_0.u_macro fakeram7_64x256 (0.216, 100.032) MY FIRM
   INFO u_slot_ram_1.u_macro fakeram7_64x256 (0.216, 51.072) MY FIRM
   INFO u_slot_ram_2.u_macro fakeram7_64x256 (83.606, 100.032) R0 FIRM
   INFO u_slot_ram_3.u_macro fakeram7_64x256 (83.606, 51.072) R0 FIRM
   PASS frozen-macros: 4 macros in place, orientation and master as in the start
   PASS frozen-macros-bad: FAIL frozen-macros: 1 macro faults: u_slot_ram_1.u_macro
        at (0.216, 51.342) um, was (0.216, 51.072)

Hand-off
--------

``handoff_8`` (``make -j3 handoff`` on this build, 671 s) repeated every
figure of ``handoff_7``: every timing row of both revisions passes (base
top hold at FF +4.14 ps in the functional mode and +1.02 ps in shift;
partition setup +5.32 ps at SS), the clock insertion at the registers
(``clk`` 408.5, 306.5 and 248.8 ps at SS, TT and FF; ``pclk`` 110.8, 89.4
and 76.9 ps), the vectorless drop (2.26% on VDD, 2.20% on VSS at the top;
0.72% in the partition) and the global-route usage (11.85% at the top,
39.44% in the partition, no overflow).

Release bars
------------

``release_4`` ran ``signoff run --release`` on the late change's partition
alone, the one configuration whose limits changed, with ``-j 4`` and its
own ``--out``, beside the tops' sign-offs: SIGNOFF PASS, 30 passed, in 3,170 s, with
its goals item at 13 cells added and 0 moved. The other three
configurations' limits and databases are those of ``release_3``, which
was not repeated.

CI
--

``ci_24f647e``: ``.ci/run`` with an empty ``HOME`` on a fresh clone of
24f647e passed all 12 steps in 678 s, the new macro step among them (the
check passes on the placed partition against its floorplan, 4 macros, and
fails on the moved copy as above).

Tool row tried again
--------------------

``top_checks_2`` and ``top_eco_checks_1`` ran sign-off's electrical group
alone (``signoff run ... --only electrical -j 4``, each with its own
``--out``) on this build's final tops, in signoff 1.6d, at 3183bd7, whose
design and flow files are those of the build. Each passed 12 of 13 items,
in 70 s and 73 s; port_buffers failed as before:

.. code-block:: none

   OPEN  electrical   12 of 13 items passed, 70 s
           fail port_buffers: 4384 ports meet logic with no buffer or pad
           between: rf_grant_bank[0], rf_grant_bank[10], rf_grant_bank[11],
           rf_grant_bank[12], rf_grant_bank[13] and 4379 more [open: tool: ...]

``ci_a72c4f3``: ``.ci/run`` with an empty ``HOME`` on a fresh clone of
a72c4f3 passed all 12 steps in 644 s.

``top_checks_3`` and ``top_eco_checks_2`` ran the same group the same
way at 2467d13, whose design and flow files are still those of the build,
in signoff 1.6d again. Each passed 12 of 13 items, in 85 s and 86 s, and
port_buffers failed with the same message and the same 4,384 ports.

``ci_8c85752``: ``.ci/run`` with an empty ``HOME`` on a fresh clone of
8c85752 passed all 12 steps in 745 s.
