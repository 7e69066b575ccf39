include = "signoff/swizzler.limits.toml"
design = "design.json"

[files]
synth = "build/swizzler/synth/netlist.v"
odb = "build/swizzler/final/final.odb"
gds = "build/swizzler/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/swizzler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swizzler_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "swizzler_partition"
lef = "build/swizzler_partition/views/swizzler_partition.lef"
gds = "build/swizzler_partition/final/final.gds"
lib = { slow = "build/swizzler_partition/views/swizzler_partition_ss.lib", typical = "build/swizzler_partition/views/swizzler_partition_tt.lib", fast = "build/swizzler_partition/views/swizzler_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# scan outputs in functional mode, which nothing outside reads
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]
