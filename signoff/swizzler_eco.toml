include = "signoff/swizzler_eco.limits.toml"
design = "designs/swizzler_eco.json"

[files]
synth = "build/swizzler_eco/synth/netlist.v"
odb = "build/swizzler_eco/final/final.odb"
gds = "build/swizzler_eco/final/final.gds"

# Revision B is the base top's final layout with the partition of the late change in its four
# places, whose pins and outline are frozen too. Timing on the new views may ask the base top's
# ECO steps for threshold voltage swaps, which keep each cell's place, pins and wiring, so the
# logic is held to like-for-like changes and the placement and wiring to none.
[frozen]
# The base final stage writes its DEF from the same database. Sign-off refuses a start that
# is the checked layout itself, which revision B's database is when no swap is needed.
start = "build/swizzler/final/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]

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
lef = "build/swizzler_partition_eco/views/swizzler_partition.lef"
gds = "build/swizzler_partition_eco/final/final.gds"
report = "build/signoff/swizzler_partition_eco/report.json"
lib = { slow = "build/swizzler_partition_eco/views/swizzler_partition_ss.lib", typical = "build/swizzler_partition_eco/views/swizzler_partition_tt.lib", fast = "build/swizzler_partition_eco/views/swizzler_partition_ff.lib" }

# Supply feed points on the M7 straps, where a bump array would land, as flow/swizzler/feeds.tcl
# places them on the top's grid; make top-sources compares these lines with that grid.
[power]
sources.VDD = [["M7", 21.128, 12.417], ["M7", 21.128, 61.017], ["M7", 21.128, 115.017], ["M7", 21.128, 163.617], ["M7", 21.128, 212.293], ["M7", 63.512, 12.417], ["M7", 63.512, 61.017], ["M7", 63.512, 115.017], ["M7", 63.512, 163.617], ["M7", 63.512, 212.293], ["M7", 105.896, 12.417], ["M7", 105.896, 61.017], ["M7", 105.896, 115.017], ["M7", 105.896, 163.617], ["M7", 105.896, 212.293], ["M7", 148.280, 12.417], ["M7", 148.280, 61.017], ["M7", 148.280, 115.017], ["M7", 148.280, 163.617], ["M7", 148.280, 212.293], ["M7", 190.664, 12.417], ["M7", 190.664, 61.017], ["M7", 190.664, 115.017], ["M7", 190.664, 163.617], ["M7", 190.664, 212.293], ["M7", 233.048, 12.417], ["M7", 233.048, 61.017], ["M7", 233.048, 115.017], ["M7", 233.048, 163.617], ["M7", 233.048, 212.293], ["M7", 275.432, 12.417], ["M7", 275.432, 61.017], ["M7", 275.432, 115.017], ["M7", 275.432, 163.617], ["M7", 275.432, 212.293], ["M7", 317.816, 12.417], ["M7", 317.816, 61.017], ["M7", 317.816, 115.017], ["M7", 317.816, 163.617], ["M7", 317.816, 212.293], ["M7", 360.200, 12.417], ["M7", 360.200, 61.017], ["M7", 360.200, 115.017], ["M7", 360.200, 163.617], ["M7", 360.200, 212.293], ["M7", 402.584, 12.417], ["M7", 402.584, 61.017], ["M7", 402.584, 115.017], ["M7", 402.584, 163.617], ["M7", 402.584, 212.293], ["M7", 444.968, 12.417], ["M7", 444.968, 61.017], ["M7", 444.968, 115.017], ["M7", 444.968, 163.617], ["M7", 444.968, 212.293], ["M7", 487.352, 12.417], ["M7", 487.352, 61.017], ["M7", 487.352, 115.017], ["M7", 487.352, 163.617], ["M7", 487.352, 212.293]]
sources.VSS = [["M7", 20.392, 12.033], ["M7", 20.392, 60.633], ["M7", 20.392, 114.633], ["M7", 20.392, 163.233], ["M7", 20.392, 211.653], ["M7", 62.776, 12.033], ["M7", 62.776, 60.633], ["M7", 62.776, 114.633], ["M7", 62.776, 163.233], ["M7", 62.776, 211.653], ["M7", 105.160, 12.033], ["M7", 105.160, 60.633], ["M7", 105.160, 114.633], ["M7", 105.160, 163.233], ["M7", 105.160, 211.653], ["M7", 147.544, 12.033], ["M7", 147.544, 60.633], ["M7", 147.544, 114.633], ["M7", 147.544, 163.233], ["M7", 147.544, 211.653], ["M7", 189.928, 12.033], ["M7", 189.928, 60.633], ["M7", 189.928, 114.633], ["M7", 189.928, 163.233], ["M7", 189.928, 211.653], ["M7", 232.312, 12.033], ["M7", 232.312, 60.633], ["M7", 232.312, 114.633], ["M7", 232.312, 163.233], ["M7", 232.312, 211.653], ["M7", 274.696, 12.033], ["M7", 274.696, 60.633], ["M7", 274.696, 114.633], ["M7", 274.696, 163.233], ["M7", 274.696, 211.653], ["M7", 317.080, 12.033], ["M7", 317.080, 60.633], ["M7", 317.080, 114.633], ["M7", 317.080, 163.233], ["M7", 317.080, 211.653], ["M7", 359.464, 12.033], ["M7", 359.464, 60.633], ["M7", 359.464, 114.633], ["M7", 359.464, 163.233], ["M7", 359.464, 211.653], ["M7", 401.848, 12.033], ["M7", 401.848, 60.633], ["M7", 401.848, 114.633], ["M7", 401.848, 163.233], ["M7", 401.848, 211.653], ["M7", 444.232, 12.033], ["M7", 444.232, 60.633], ["M7", 444.232, 114.633], ["M7", 444.232, 163.233], ["M7", 444.232, 211.653], ["M7", 486.616, 12.033], ["M7", 486.616, 60.633], ["M7", 486.616, 114.633], ["M7", 486.616, 163.233], ["M7", 486.616, 211.653]]

# unused input bits
[[allow]]
what = "unread_input"
names = ["issue_data[113]", "issue_data[114]", "issue_data[115]", "issue_data[116]", "issue_data[117]", "issue_data[118]", "issue_data[119]", "issue_data[120]", "issue_data[121]", "issue_data[122]", "issue_data[123]", "issue_data[124]", "issue_data[125]", "issue_data[126]", "issue_data[127]"]
reason = "bits 127:113 of the issue word are reserved and ignored (Interface specification, issue word)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable APB register field reaches above bit 5 (Interface specification, APB registers)"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
reason = "the synchronized core reset reaches the APB domain through the core-in-reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.control", "u_apb_regs.dead_acknowledge", "u_apb_regs.read_request", "u_core_registers.dead_request", "u_core_registers.idle", "u_core_registers.read_acknowledge"]
reason = "static control bits, and the toggles of the read and dead-tag handshakes, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.inspect_tag", "u_apb_regs.read_select"]
to = ["u_core_registers.tag", "u_core_registers.select"]
reason = "held in the APB domain while the read request toggle crosses; the core domain takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.read_value", "u_core_registers.read_error"]
to = ["u_apb_regs.apb_prdata", "u_apb_regs.apb_pslverr"]
reason = "read data held in the core domain until the synchronized acknowledge toggle lets the APB side take it"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.dead_request_tag"]
to = ["u_apb_regs.error_tag"]
reason = "the dead tag is held while the dead request toggle crosses, and taken on the synchronized toggle"

[[crossing]]
scheme = "static"
from = ["u_partition_*.rf_wr_reg"]
to = ["rf_wr_reg"]
reason = "the low two bits of each write port's register are its constant bank index inside the partition"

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
