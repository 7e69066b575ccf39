Top sign-off, first full run
============================

The whole sign-off was run on the top's final database and GDS from
``top_route_3`` (nine router passes, 95 markers), with the partition's GDS
of ``partition_route_2`` merged in, at commit a645289.

.. code-block:: none

   signoff run signoff/swizzler.toml -j 12 --record

The run is the first to take the top through every check, and it found
three faults of the flow that no earlier stage showed.

======================= =========================================================
Check                   Result
======================= =========================================================
structure, crossings    pass, with the unread inputs and the crossings listed
bench, coverage         pass (16 of 16, 100% lines and branches)
sdc, constrained, corners, exceptions, placement, grid, macros, size
                        pass
electrical              slew 461 ps on ``presetn`` into its synchronizer,
                        ``scan_out_gate_26`` at 100.8 fF, 4,464 unbuffered ports
slack                   setup -69.1 ps at SS (11 endpoints), hold -36.5 ps at FF
                        (29), -88.7 ps in shift (``scan_in[39]``)
clocks                  clock slew 114 ps against 60 ps at 7 spine registers
equiv, rtl              the context SRAMs' four clock pins differ
gatesim                 12 of 24 fail on the final netlist (the synthesized
                        netlist passes)
ir                      not run, since the workload fails on the final netlist
routing                 1,394 markers, 1,299 of them on M1
lvs                     15 shorts, and 372 nets joined through fill cells
drc                     in 235 of 1,173 windows: 20 M1 markers and 90 M4 markers
power                   not run, since the workload fails on the final netlist
levels                  open: the partition's run ends in FAIL
mutants, goals          pass
record                  15 figures written to runs/signoff.csv
======================= =========================================================

The verdict was SIGNOFF FAIL, with 17 checks passed. It failed gatesim,
equiv, rtl, power, drc, lvs and electrical, and left routing, ir, slack,
clocks and levels open. The run took 54 minutes with 12 jobs.

Causes
------

The clock tree script hung each context SRAM's clock on the nearest leaf
of the register tree, and both nearest leaves were below clock gates
(``u_return_router.u_hold_gate`` and a return intake entry gate). The SRAMs
then stopped with those registers, so the final netlist wrote wrong data
(``port 3.0 writes register 44 row 0, which no open gather of the partition
owns``). The script now takes only leaves that reach the clock port through
buffers.

The top routes signals from M1, unlike the partition, which starts at M2.
The final stage then placed fill and decap cells over the M1 wires, which
gives 1,299 of the router checker's markers and most of the LVS shorts.

The west-edge pins on M4 end at 0.384 um, and the M4 vias of the first M5
strap stand at 0.44 to 0.54 um, because the core starts at the die edge.
These give the 92 markers on M4 and the shorts from VDD to west-edge nets.

The top was not rebuilt with the fixes. Every miss stands in
signoff/pending.
