Partition route with M2 and M3 derated
======================================

The partition was taken again from its clock tree through global and
detailed route, with the global route's adjustments raised to 0.5 on M2 and
0.3 on M3, and a detailed route that keeps an unclean result after at most
20 passes. The first route had found 70% of its first-pass violations on M2
and had been stopped at two violations without saving a database
(``partition_route_1``). Four threads were used up to global route and
eight for detailed route, beside the top's detailed route, so the machine
was loaded with about 16 threads.

.. code-block:: none

   make partition-handoff partition-picture PARTITION_ECO=0

Results
-------

The clock tree gave the same result as before (setup -17.1 ps and hold
-1.0 ps after repair, 599 s). Global route had no overflow on any layer,
with M3 the fullest at 53.1%, and timing repair after it ended with setup
slack of +3.8 ps and hold slack of +2.6 ps at the placement's parasitics
estimate.

================= ============================ ============================
Detailed route    ``partition_route_1``        ``partition_route_2``
================= ============================ ============================
first pass        18,131 violations            15,043 violations
second pass       3,786                        2,837
third pass        3,248                        2,258
fourth pass       131                          87
later passes      10, 6, 6, 2, then 2          4, 4, 2, then 2
================= ============================ ============================

The derating cut the first three passes' violations by 17 to 30%. Both
routes end on the same two stubborn violations. The route took 5,841 s and
was saved with its two violations. The final stage then wrote the final
database, and the GDS stream stopped at first, because the top's makefile
had given the name of the partition's cell GDS list to the partition's own
output. With that name changed the GDS was written in 9 s. The hand-off
views and the sign-off run had not been made when the session ended.

Not checked
-----------

The two remaining violations were not read. Timing after detailed route,
IR drop and the ECO stage were not run.
