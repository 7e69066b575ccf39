Top with a shared clock delay and a denser grid
===============================================

The top was taken again from its floorplan with two changes from the open
items of ``top_signoff_2``: a new clock structure and a new power grid.
The partition's views were those of ``partition_route_2`` (kept in a copy,
because the partition was being rebuilt beside this run), so the tree was
balanced to 257.2 ps of partition register latency.

.. code-block:: none

   make top-gds TOP_THREADS=4 VIEWS_OUT=<copy of partition_route_2's views> \
     -o build/swizzler_partition/views/final.v

Clock tree
----------

In ``top_route_4`` the tree builder took the four partition pins as
sinks. Because each pin carries its view's clock path (311 ps), the
builder put a chain of up to 13 buffers in front of each clock gate's
branch and of the free register tree, so registers in different branches
shared only the clock port, and the 5% derates acted on about 500 ps of
unshared clock path. Now the partition pins leave the net before the tree
is built and hang on a trunk of their own by the port (a BUFx24 at the
root, one for each pair, one beside each pin). The top's own tree is then
delayed at its head, one buffer at a time, until its registers' mean meets
the partitions' register latency. A register with no leaf of its subtree
within 50 um gets a buffer of its own.

On ``top_route_4``'s placement, measured at the CTS stage with the
placement's estimate:

=============================================== ================= ===============
Figure                                          ``top_route_4``   new tree
=============================================== ================= ===============
top register mean, SS                           509.9 ps          471.9 ps
boundary skew, partitions 0 to 3, SS            +6.4 to +25.0 ps  -0.2 to -0.7 ps
setup at SS / hold at FF                        +2.9 / -14.4 ps   -8.7 / +6.6 ps
common path of the sign-off's worst setup path  clock port        port and head delay
=============================================== ================= ===============

In this run the CTS stage took 255 s (about 30 minutes before) and ended
at +11.0 ps setup and -12.8 ps hold, with boundary skew of +8.2 to
+10.2 ps at SS, because the delay stops within 12 ps of the partitions.

Power grid
----------

The drop of ``top_signoff_2`` was split by layer and region with the
sign-off's own analysis, repeated on the top's layout with the grid
rebuilt, and with the grid's netlist solved node by node. At the worst
node (92.8 mV, beside context SRAM 1), M7 carried 47.8 mV and M6 23.0 mV,
and 53.8 mV of it came from the spine between x = 200 and 310 um. The
spine drew 28.3 mW, 23.6 mW of it around the two context SRAMs, and had
no feed of its own. Every shape was connected.

=================================================== =================
Grid (same analysis, on ``top_route_4``'s layout)   VDD / VSS
=================================================== =================
as signed off                                       13.26 / 12.42%
a feed row over the spine                           7.52 / 7.56%
M7 pairs at the partition pitch / 24, columns on     6.08 / 6.11%
each partition's center line
spine M5 and M6 at 2.7 um, M5 over the context      2.77 / 2.83%
SRAMs
M7 pairs at the partition pitch / 48, five feed     1.75 / 1.77%
rows centered on the die
M5 over the context SRAMs at 0.54 um (kept)         1.63 / 1.66%
the same with spine M6 at 5.4 um                    2.23 / 2.28%
=================================================== =================

A global route of ``top_route_4``'s clock tree database with the kept
grid had no overflow, but needed about 40 extra passes (13 before), and
the wire grew by 2.6%.

Global route
------------

The first global route of this run took 26 minutes. It had no overflow,
but its wire came to 504,247 um and the worst setup to -2,522 ps. The
cause was two kinds of wire that the estimate had not seen. A clock leaf
in spine bank 1 was held to M4 and M5, which the grid crowds over the
spine and the context SRAMs, and was detoured into 870 ps of wire delay.
The head delay buffers, 80 um apart, took 95 to 135 ps each, against
about 50 ps estimated. Clocks may now use M4 to M7, and the delay buffers
stand 20 um apart. The placement was kept, because clocks are ideal
before the tree, so the clock layers do not enter its timing, and the
delay spacing is read by the tree stage alone. The run was taken again
from the tree.

The second global route gave 370,181 um and -71.4 ps setup, -29.7 ps
hold. The repair then reached +12.1 ps setup, and hold repair left
-29.7 ps on the ``rf_grant_bank`` stubs, which the top cannot buffer.
The incremental route of the repaired nets then ended at -2,730 ps setup
and -752 ps hold:

.. code-block:: none

   clkbuf_leaf_1_clk/Y (BUFx8)           115.9 fF   wire to the ICG  584.1 ps
   place3420/Y (BUFx2)                   148.1 fF   wire to beat_data[188]  2077.4 ps
   far_sink_buffer5537/Y (BUFx8)           0.7 fF   wire to beat_valid  919.1 ps

The detailed route was stopped, and no final database was written. The
repaired database was then routed again from scratch, outside the flow,
with the stage's own settings: 542,853 um of wire after 40 minutes and
40 extra passes, no overflow, and -2,700 ps setup and -958 ps hold, so a
full route in place of the incremental one does not help. No layer was
over 25% of its derated capacity, so the detours come from local crowding
that the overflow passes route around; the spine under its denser M5 and
M6 straps is the likely place, which was not confirmed.

Not checked
-----------

Where the routes were crowded was not found, because the global route
writes no congestion report without overflow. The grid's
vias, DRC, LVS and the detailed route were not run, and the IR figures
above rest on ``top_route_4``'s layout, not on one routed with the new
grid. The sign-off's IR analysis charges each context SRAM 8.2 mW, where
the specification assumes 2 mW; the source of the difference was not
read.
