Partition synthesis by unit
===========================

The partition RTL of commit 0d0cee2 was synthesized once through the
flow's synthesis step with its hierarchy kept, in a scratch folder, with
the flow's cells barred as in ``make partition-synth``:

.. code-block:: none

   make -C $FLOW_HOME DESIGN_CONFIG=flow/swizzler_partition/config.mk \
     SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 NUM_CORES=1 \
     DONT_USE_CELLS="<as in flow/partition.mk>" do-yosys-canonicalize do-yosys

The counts are Yosys's ``synth_stat.txt``, each unit's own cells plus those
of its submodules times their instances (clock gates included).

===================== ====== ==========================================
Unit                  Cells  Instances inside
===================== ====== ==========================================
``texel_unpack``      8,806  8 ``unpack_decode`` (328), 8
                             ``unpack_normalize`` (631), 1 clock gate
``slot_merge``        7,581  1 clock gate
``beat_intake``       7,338  8 clock gates
``swizzle_crossbar``  4,945  4 clock gates
``slot_context``      1,920  12 clock gates
``drain_control``     480    1 clock gate
top level             13     4 slot SRAMs, 8 buffers, 1 tie cell
total                 31,085
===================== ====== ==========================================

The flat synthesis of the flow gives 29,407 cells on the same RTL
(``make partition-synth``, rebuild of this session), and the sign-off
command counts 29,403 (``partition_signoff_6``). The hierarchy costs
about 1,700 cells of optimization across unit boundaries. Only synthesis
was run; no placement followed.
