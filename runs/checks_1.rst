Project checks on the final databases
=====================================

The project's own checks were run on the partition's final database from
``partition_route_2``, its hand-off views, and the top's final database of
``top_route_3``. Each bad case was run as well.

.. code-block:: none

   make xcheck xcheck-bad scan-sim-partition scan-sim-top scan-sim-bad
   make flat-timing FLAT_THREADS=2
   make targets floorplan-top floorplan-top-bad

Results
-------

============================ ======== =============================================
Check                        Result   Figures
============================ ======== =============================================
four-state reset simulation  pass     no control output unknown after reset
xcheck bad cases             fail     gate without reset in its enable (0 of 11
                                      edges in reset), completion state without
                                      reset (``rf_wr_valid`` unknown at cycle 42)
scan shift, partition        pass     8 chains on the final database
scan shift, top              pass     40 chains, the partitions' chains through
                                      the partition's netlist
scan shift bad case          fail     two chains crossed (chain 2 ends at
                                      ``scan_out[5]``)
floorplan, top               pass     29 of 29 targets
flat timing                  fail     see below
targets                      fail     boundary clock skew 136.1 ps against 30 ps
============================ ======== =============================================

Flat timing read both levels' final netlists and SPEFs in one session per
corner and mode, with every loaded net annotated.

====== ====== ============ ============
Corner Mode   Setup (ps)   Hold (ps)
====== ====== ============ ============
SS     func   -141.2       -18.8
SS     shift  4,693.3      -90.6
FF     func   101.5        -36.5
FF     shift  5,191.2      -69.3
====== ====== ============ ============

The worst setup path runs from ``tex_ret_data[220]`` into
``u_return_intake.input_entry[220]``, the port path that sign-off reads at
-69.1 ps.

The targets script measured:

====================================== =========== ===========
Figure                                 Result      Target
====================================== =========== ===========
SLVT share, partition / top            1.2% / 0.5% at most 32%
start utilization, partition           49.6%       50% +- 2
final utilization, partition / top     55.2% / 76.7%
channel between partitions             10.08 um    at most 12 um
overflow between slot SRAMs            0           0
clock insertion, partition / top       310.6 / 390.8 ps
boundary clock skew                    136.1 ps    at most 30 ps
====================================== =========== ===========

Cause
-----

The partitions' clock pins arrive at 183 to 216 ps, and their registers
at 494 to 527 ps, against 391 ps for the top's registers. The top's tree
was balanced to the 202.5 ps that the partition's slow view states as its
clock tree path, while the partition's own registers sit about 310 ps
behind its pin. The view understates the insertion by about 100 ps. The
tree must balance to the partition's measured register latency, not to
the view's clock tree path.

Not checked
-----------

The flat-timing sessions print repeated warnings about an object named
``NULL`` from line 1 of ``checks/flat_timing.tcl``. Their source was not
traced.
