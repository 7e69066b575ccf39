Both levels from an empty folder, flat timing corrected, and a grant hold step tried
====================================================================================

Build
-----

The build folder was empty, so make ran every stage of both levels from the
committed files, at commit d2d2e09, with the thread counts of the earlier
runs (partition four, its routes eight; top eight, its detailed route ten):

.. code-block:: none

   make partition-handoff partition-picture
   make top-gds top-picture top-sources partition-picture TOP_ROUTE_THREADS=10

================= ============ ============
Stage             Partition    Top
================= ============ ============
synthesis         41 s         20 s
global placement  98 s         167 s
clock tree        488 s        83 s
global route      514 s        194 s
detailed route    1,884 s      1,638 s
eco               170 s        117 s
================= ============ ============

The partition came out as ``partition_eco_3``: its ECO log reads setup
-37.57 ps at SS before the ECO and +7.69 ps after it, hold +0.24 ps at FF,
the same figures, so ``partition_signoff_6`` stands for it. Its sign-off
was not run again.

The top did not repeat ``top_eco_1``. Its ECO log reads setup +5.54 ps at
SS and hold -4.93 ps at FF (``top_eco_1``: +16.3 ps and -4.6 ps); the hold
miss now lies inside the top, from ``u_return_intake.g_entry[5].stored[252]``
to ``u_return_intake.g_entry[1].stored[156]``. The top's sign-off was not
run on this build, so ``top_signoff_6`` still stands for the top, and the
cause of the difference was not traced.

Flat timing: ``checks_5``
-------------------------

The SDC's ``at_mean_arrival`` picks its reference register when the
constraints are read. Flat timing read them before the SPEF, so the pick
came from clock arrivals without wires. The script now reads the SPEF
first and prints the reference register and the mean arrival. On this
build:

================ ============ ============ =================================
Corner, mode     setup        hold         reference register of clk
================ ============ ============ =================================
SS, func         +3.9 ps      +2.7 ps      u_partition_1/u_beat_intake
                                           .gen_entry[4].entry[15]
SS, shift        met          +28.7 ps     u_partition_1/u_slot_ram_3 clk
FF, func         +168.4 ps    -4.9 ps      u_partition_2/u_slot_merge
                                           .stage_data[165]
FF, shift        met          +2.1 ps      u_partition_1/u_beat_intake
                                           .in_data[186]
================ ============ ============ =================================

``checks_4`` read setup -9.8 ps at SS and hold -25.3 ps at FF in the shift
mode on the earlier order. The check still fails: hold -4.9 ps at FF
func, on the top's own path above, with nine more endpoints between -4.6
and -1.4 ps that were not read one by one. Its bad case still fails
(``make flat-timing-bad``: hold about -19,990 ps at every corner and mode).

Two weaknesses were seen and not traced: in the shift mode at SS the
reference is a slot SRAM's clock pin, since sta outside OpenROAD has no
database from which the helper can tell macros; and the flat session at FF
lists slews up to 1,353 ps at hold buffers inside partitions 2 and 3,
where the partition's own sign-off passes its slew limit. The check
judges slack only.

Grant hold step, tried: ``partition_eco_4`` (trial)
---------------------------------------------------

On the rebuilt partition, ``rf_grant_bank[2]`` reaches
``u_drain_control.written[2]`` with +11.6 ps of hold at FF in the
partition's own constraints, where the top's sign-off read -4.6 ps on the
views of the same layout (``top_signoff_6``). The capture register is
clocked 49 ps after the reference register at FF, and the five buffers
in front of it are SLVT.

A new ECO step, in a session at FF after the setup step, times the grants
with ``grant_hold_margin`` (20 ps) taken from their minimum input delay
and puts one RVT buffer in front of each endpoint short of it. The
resizer's own repair was tried first: it put its buffer at the port and
lengthened the grant's path to the slot SRAM's address from +35.3 to
+9.1 ps at SS. ``insert_buffer -load_pins`` stopped on a floating-point
exception, so the step builds the buffer by odb.

With the step, one buffer went in front of ``written[2]`` (hold +23.6 ps
there in the partition's constraints), and the ECO's report read setup
+5.34 ps at SS (+7.69 without), hold +16.49 ps at SS, +7.21 ps at TT and
+0.24 ps at FF. The views, the partition's sign-off and the top were not
run on it. The step is committed with ``grant_hold_margin`` at 0, which
leaves it out, so the flow stays that of the signed-off partition.
