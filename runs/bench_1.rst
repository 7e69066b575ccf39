Top-level testbench on the complete RTL
=======================================

The self-checking testbench (``tb/``), written from *Specification* and
*Interface* before the RTL was complete, was run for the first time on the
complete RTL with 12 warp slots per partition. Its reference model cases
(``tests/cases/formats.hex`` and ``tests/cases/merge.hex``) were regenerated
by ``model/make_cases.py`` and came out identical to the committed files.

Commands
--------

.. code-block:: none

   signoff run signoff/swizzler.toml --only lock,design,bench -j 4 --out <folder>/top
   signoff run signoff/swizzler_partition.toml --only lock,design,bench -j 4 --out <folder>/partition
   signoff run signoff/swizzler.toml --only mutants -j 6 --out <folder>/mutants
   signoff run signoff/swizzler.toml --only coverage -j 4 --out <folder>/coverage

First run
---------

Eleven of the twelve runs passed as written. ``test=apb_reset`` failed:

.. code-block:: none

   ERROR apb_reset cycle 1103: APB read of 0x004 gets no apb_pready
   BENCH FAIL 1 errors

The read of CONTROL started at the first ``pclk`` falling edge after
``presetn`` rose, so its setup phase met the last cycle in which the reset
synchronizer still held the APB registers. The registers took a transfer
only in its setup phase, so the access phase was never answered and the bus
waited for ever. *Specification*, section Resets, requires the read
handshake to recover from a reset of either side so that accesses after it
end as *Interface* gives in section APB registers. The check was kept and
extended to setup phases one, two and three ``pclk`` edges after ``presetn``
rises. The first two hung. The RTL was then changed to take a transfer in
its first access-phase cycle when its setup phase fell in reset, and
*Interface* (Reset) now says so. The three accesses now read CONTROL as 0x3
after two, one and no wait states, which the run requires.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup phase after ``presetn`` rises
     - before the change
     - after the change
   * - first ``pclk`` edge
     - no ``apb_pready`` in 64 cycles
     - 2 wait states
   * - second ``pclk`` edge
     - no ``apb_pready`` in 64 cycles
     - 1 wait state
   * - third ``pclk`` edge
     - ends, wait states not counted
     - no wait state

The exhaustion run expected a partition to take 12 to 16 gathers before it
stopped. It now takes the slot count from *Specification*, section
Partition units (12), and requires exactly 12. The scoreboard's check that
no partition takes a gather with every slot busy uses the same count.

Directed cases
--------------

Each case prints a line ``case NAME: ...`` as it starts. Every one is
checked by the scoreboard, which compares each port's register, row, mask
and data with the gather's returns in every cycle in which the port is
valid, and by the checks named below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Case
     - Run
     - Checks added to the scoreboard's
   * - R1
     - ``test=merge``
     - Partial beats for another slot of the partition sent 0 to 3 beats behind a slot's last beat, so that one is in the read stage when the drain is selected.
   * - R2
     - ``test=grants``
     - Independent random grants, alternating grants, and port 2 left behind.
   * - R3
     - ``test=grants``
     - Grants withheld on some ports for 500 cycles, with STATUS not IDLE meanwhile.
   * - R4
     - ``test=core_reset``
     - Core reset in traffic with junk returns during reset. Exactly eight credits after it, and a return for a tag live before it is dropped with DEAD_TAG and ERROR_TAG set.
   * - R5
     - ``test=dead_tag``
     - Returns for a tag never allocated, for finished tags, and for stale contexts of busy slots.
   * - CE1 (port runs ahead)
     - ``test=grants``
     - Two slots complete back to back. Port 0 writes row 3 alone, loads row 0 of the next slot without a grant and writes it, and the drain finishes.
   * - CE2 (full beat in the wait)
     - ``test=merge``
     - Full beats for another slot sent 0 to 3 beats behind a slot's last beat.
   * - CE3 (slot drained twice)
     - ``test=grants``
     - Every port holds row 3 for 40 cycles with the drain idle, and no port is valid again in the 40 cycles after row 3.
   * - port runs ahead
     - ``test=grants``
     - Grants only to valid ports. Port 0 granted twice with ports 1 to 3 withheld is empty while the others hold row 0. The drain finishes, and STATUS reads IDLE with no live tag.
   * - S2
     - ``test=core_reset``
     - The texture unit holds ``tex_req_ready`` low for 1 and 12 cycles after ``rst_n`` rises. No credit arrives before ``tex_req_ready`` is seen high, and exactly eight arrive.
   * - S3
     - ``test=merge``
     - Rows 0, 3, 1, 2 with the last flag on row 2 (plain and offset-array gathers), and gathers with no active lane answered by one flagged beat with no lanes. LIVE_TAGS reads 0 and STATUS reads IDLE.
   * - S5
     - ``test=merge``
     - Two gathers to register 40 of partition 3 in flight together, each completing first once. Each gather's writes are matched on their own.
   * - first cycle after reset
     - ``test=core_reset``, ``test=apb_reset``
     - An instruction waiting and a core-domain read started as ``rst_n`` rises. CONTROL reads with their setup phase one, two and three ``pclk`` edges after ``presetn`` rises.
   * - core reset APB
     - ``test=core_reset``, ``test=apb``
     - Every core-domain register read during a core reset ends with ``apb_pslverr`` and zero data.
   * - slot exhaustion
     - ``test=exhaustion``
     - All 12 slots of partition 3 busy. Every slot of each partition filled and completed in pairs of back-to-back last beats.
   * - tag exhaustion
     - ``test=exhaustion``
     - All 64 tags live, then one and three free.
   * - formats
     - ``test=formats``
     - Every format and selector. Each model case now meets every lane.
   * - inspect race
     - ``test=apb``
     - INSPECT_LO reads with an allocation of their tag swept across the access.
   * - scan_mode reset
     - ``test=core_reset``
     - ``issue_ready`` high at the first edge after ``rst_n`` rises with ``scan_mode`` high.

For S5, *Interface* (Register-file write ports) says that gathers write in
any order and that two gathers whose destination registers overlap can
complete in either order. The run prints the order it saw and treats it as
free.

The checks below were seen to fail on copies of the RTL outside the
repository, each carrying a rule that the protocol models or the review
rejected, or a fault that a mutant left unseen:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Copy
     - Run
     - First failing line
   * - an empty port loads only when every port is empty
     - ``test=grants``
     - CE1: port 0 does not load the next slot's row 0 without a grant
   * - the merge block stops partial beats only
     - ``test=merge``
     - wrong lanes in row 0 after CE2 starts
   * - no merge block in the selection cycle
     - ``test=merge``
     - wrong lanes in row 0 after R1 starts
   * - completion cleared at the slot-free pulse
     - ``test=grants``
     - a register written that no open gather owns
   * - credits returned without waiting for ``tex_req_ready``
     - ``test=core_reset``
     - a credit while the texture unit is in reset
   * - slot 5's completion cleared while another drain runs
     - ``test=exhaustion``
     - watchdog, no progress for 4000 cycles
   * - SNORM16 clamp one unit in the last place off
     - ``test=formats``
     - 0xbf800001, expected 0xbf800000

The port-runs-ahead, S3, S5, inspect race and scan_mode cases, and the
dropped return after a core reset, were not seen to fail. The port-runs-ahead
case passed on the first copy above, because its ports recover once every
one of them is empty.

Results
-------

All twelve runs pass at the top, in 1.7 s of simulation in all (the slowest
is ``test=apb`` at 13,135 cycles and 0.39 s).

==================================== ======== =======
Figure                               run      value
==================================== ======== =======
``beats_per_cycle``                  workload 1.0000
``single_partition_beats_per_cycle`` workload 0.7273
``return_to_write_cycles``           latency  11
==================================== ======== =======

Mutants
-------

========================= ================== ===========
Draw                      first run          final run
========================= ================== ===========
all modules (30)          27 caught          29 caught
control logic (20)        19 caught          19 caught
========================= ================== ===========

On the repository the check first stopped at its own start:

.. code-block:: none

   error run: with no mutant on, run test=apb_reset of swizzler_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL 2 errors

The first run was therefore made on a copy with the two hanging APB
accesses left out. The final run is on the repository. Two survivors were
answered with tests: a slot's completion cleared while another drain runs
(the back-to-back completions in ``test=exhaustion``), and the SNORM16 clamp
on lane 6 of partition 3, which no format case reached because every case
fell on the same lane of each beat (the cases now step once more per beat).
Two survivors remain:

- ``ram_enable[3]`` of partition 1 stuck at 1 on the SRAM's ``ce_in``. It
  turns the idle cycles of one slot SRAM into reads, which changes only
  ``rd_out`` in cycles in which the design does not use it.
- The capture of the INSPECT tag in ``core_registers`` inverted. The tag
  then follows INSPECT_TAG in every cycle but the one that starts a read,
  which differs only if INSPECT_TAG is written during a core-domain read,
  and the APB protocol holds the bus for the whole read.

Coverage
--------

The first coverage run was made on the same copy, and reached 530 of 530
lines and 237 of 239 branches. The two branches left were the ``scan_mode``
arm of ``reset_synchronizer`` and the re-read in ``core_registers`` when an
allocation writes the inspected tag's payload in the cycle of its read.
The scan_mode reset and inspect race cases reach both. The final run on the
repository, with the corrected APB registers, reaches 537 of 537 lines and
243 of 243 branches, and ``coverage/uncovered.txt`` is empty.

Partition configuration
-----------------------

``signoff/swizzler_partition.toml`` tests the partition where it stands in
the top, but its bench does not build:

.. code-block:: none

   error run: the bench does not build: %Error-MODMISSING: rtl/top/context_ram.v:11:3:
   Cannot find file containing module: 'fakeregfile_64x64'

The configuration names only ``fakeram7_64x256`` as a macro. On a copy of
the repository with a ``[[macro]]`` entry for ``fakeregfile_64x64`` and its
model added, all twelve runs pass there too, with the same figures. The
configuration in the repository is unchanged, so its bench stays failed.

Not checked
-----------

Gate-level simulation of the runs, on either netlist, was not run here.
