Top detailed route from the saved global route
==============================================

The top's detailed route was run again from the global route of
``top_route_1``, bounded at ten passes and keeping an unclean result, with
seven threads beside the partition's route. The partitions are still the
views of the placed partition, so the figures at their boundary are
estimates.

.. code-block:: none

   make top-gds TOP_THREADS=4 TOP_ROUTE_THREADS=7

Results
-------

============ ============== ==============
Pass         ``top_route_1`` ``top_route_2``
============ ============== ==============
first        12,624         12,624
second       2,131          2,131
third        stopped        1,483
fourth                      145
fifth                       97
============ ============== ==============

The first two passes repeated the first run's counts exactly. The route was
in its sixth pass when these figures were taken, so the final database, the
GDS and the sign-off run had not been written. Timing is that of the global
route (setup -79.2 ps, hold -20.5 ps).

Not checked
-----------

The remaining violations were not read, and nothing after detailed route
was run.
