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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
