# The merge block covers the selection cycle alone, so beats issue while the drain owns the SRAMs.
# The drained-row assertion is taken out, so that the failure is the testbench's own.
s/^  wire       hold = drain_start | drain_owner;$/  wire       hold = drain_start;/
/^`ifndef SYNTHESIS$/,/^`endif$/d
