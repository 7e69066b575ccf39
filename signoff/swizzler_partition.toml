include = "signoff/swizzler_partition.limits.toml"
design = "designs/swizzler_partition.json"

[files]
synth = "build/swizzler_partition/synth/netlist.v"
odb = "build/swizzler_partition/final/final.odb"
gds = "build/swizzler_partition/final/final.gds"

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
