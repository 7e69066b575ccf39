Partition synthesis at 12, 14 and 16 warp slots
===============================================

The partition RTL of commit d827ff4 was synthesized three times through the
flow's synthesis step (``make partition-synth``, four threads each), with
``WARP_SLOTS`` set to 12, 14 and 16 on the command line through ORFS's
``VERILOG_TOP_PARAMS``. The run chose the slot count. The top's own logic
was synthesized once, with ``make top-synth``.

.. code-block:: none

   VERILOG_TOP_PARAMS="WARP_SLOTS 12" make partition-synth BUILD=<folder> PARTITION_THREADS=4

Results
-------

The counts are Yosys's ``synth_stat.txt`` totals, before scan, buffering and
timing repair.

========================= ====== ============= ========
Level                     Cells  Area (um2)    Estimate
========================= ====== ============= ========
partition, 16 slots       29,992 9,969         26,000
partition, 14 slots       29,867 9,934         26,000
partition, 12 slots       29,568 9,901         26,000
top, own logic            12,516 2,437         12,000
========================= ====== ============= ========

The partition areas include the four slot SRAMs (6,224 um2). From 16 to 12
slots the partition loses 424 cells and 68 um2, since a slot holds only 53
bits of context and a two-bit completion count. Twelve slots come nearest
the estimate and were set in the RTL. The partition stays 13.7% over it.
The top's count includes the two context SRAMs and 4,414 flops, and leaves
the four partitions as black boxes.

Not checked
-----------

Only synthesis was run at 14 and 16 slots. Throughput at 12 slots is
measured by the testbench's workload run, not here.
