include = "signoff/swizzler_partition_eco.limits.toml"
design = "designs/swizzler_partition_eco.json"

[files]
synth = "build/swizzler_partition_eco/synth/netlist.v"
odb = "build/swizzler_partition_eco/final/final.odb"
gds = "build/swizzler_partition_eco/final/final.gds"

# The late change is an ECO on the base partition's routed database: its pins, their order,
# the outline and the clock tree stay as they are. The change removes the drain's slot-free
# tracking flops (free_slot, holds_last, written), so each leaves the clock tree as a sink.
[frozen]
start = "build/swizzler_partition/final/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = [
  # slot number kept for the slot-free pulse after the drain, no longer needed
  "u_drain_control.free_slot*",
  # ports that hold row 3 of the slot, no longer needed
  "u_drain_control.holds_last*",
  # ports that have written row 3, no longer needed
  "u_drain_control.written*",
]
reason = "the late change frees a slot when its drain starts, so the drain's flops that tracked the last row's writes are removed with their clock pins; no clock buffer, pin or outline changes"

[[mode]]
name = "func"
sdc = ["constraints/swizzler_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swizzler_partition_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# the top's context SRAMs, for the bench that tests the partition in place
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# A write port serves one register bank, and register r lies in bank r mod 4, so the two low
# bits of each port's destination register are its bank index.
[[allow]]
what = "constant_output"
names = ["rf_wr_reg[0]", "rf_wr_reg[1]", "rf_wr_reg[8]", "rf_wr_reg[9]", "rf_wr_reg[16]", "rf_wr_reg[17]", "rf_wr_reg[24]", "rf_wr_reg[25]"]
reason = "each write port serves one register bank, so the low two bits of its destination register are the bank index (Interface specification, partition ports)"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer: its rst_n comes synchronized from the top, whose synchronizers take the scan-mode bypass; the port keeps the partitions' scan interface whole"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# register file grants, 330 ps at the top's pin and 10 ps for the stub
[[timing.port]]
name = ["rf_grant_*"]
modes = ["func"]
input_ns = [0.0, 0.340]

# register file write ports, 360 ps at the top's pin and 10 ps for the stub
[[timing.port]]
name = ["rf_wr_*"]
modes = ["func"]
output_ns = [0.0, 0.370]
load_ff = 4

# spine, with the top's spine registers beyond the edge
[[timing.port]]
name = ["beat_credit", "slot_free_*"]
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 6

[[timing.port]]
name = ["beat_*", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
load_ff = 6

# write port loads in both modes
[[timing.port]]
name = ["rf_wr_*"]
load_ff = 4

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of the rest
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6
