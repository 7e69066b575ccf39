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

# Supply feed points on the M7 straps, about a bump pitch apart, as the top's final stage
# writes them (flow/swizzler/final.tcl, reports/power_sources.toml).
[power]
sources.VDD = [["M7", 2.736, 28.231], ["M7", 2.736, 78.231], ["M7", 2.736, 128.231], ["M7", 2.736, 178.231], ["M7", 56.736, 28.231], ["M7", 56.736, 78.231], ["M7", 56.736, 128.231], ["M7", 56.736, 178.231], ["M7", 110.736, 28.231], ["M7", 110.736, 78.231], ["M7", 110.736, 128.231], ["M7", 110.736, 178.231], ["M7", 164.736, 28.231], ["M7", 164.736, 78.231], ["M7", 164.736, 128.231], ["M7", 164.736, 178.231], ["M7", 218.736, 28.231], ["M7", 218.736, 78.231], ["M7", 218.736, 128.231], ["M7", 218.736, 178.231], ["M7", 272.736, 28.231], ["M7", 272.736, 78.231], ["M7", 272.736, 128.231], ["M7", 272.736, 178.231], ["M7", 326.736, 28.231], ["M7", 326.736, 78.231], ["M7", 326.736, 128.231], ["M7", 326.736, 178.231], ["M7", 380.736, 28.231], ["M7", 380.736, 78.231], ["M7", 380.736, 128.231], ["M7", 380.736, 178.231], ["M7", 434.736, 28.231], ["M7", 434.736, 78.231], ["M7", 434.736, 128.231], ["M7", 434.736, 178.231], ["M7", 488.736, 28.231], ["M7", 488.736, 78.231], ["M7", 488.736, 128.231], ["M7", 488.736, 178.231]]
sources.VSS = [["M7", 2.000, 28.231], ["M7", 2.000, 78.231], ["M7", 2.000, 128.231], ["M7", 2.000, 178.231], ["M7", 56.000, 28.231], ["M7", 56.000, 78.231], ["M7", 56.000, 128.231], ["M7", 56.000, 178.231], ["M7", 110.000, 28.231], ["M7", 110.000, 78.231], ["M7", 110.000, 128.231], ["M7", 110.000, 178.231], ["M7", 164.000, 28.231], ["M7", 164.000, 78.231], ["M7", 164.000, 128.231], ["M7", 164.000, 178.231], ["M7", 218.000, 28.231], ["M7", 218.000, 78.231], ["M7", 218.000, 128.231], ["M7", 218.000, 178.231], ["M7", 272.000, 28.231], ["M7", 272.000, 78.231], ["M7", 272.000, 128.231], ["M7", 272.000, 178.231], ["M7", 326.000, 28.231], ["M7", 326.000, 78.231], ["M7", 326.000, 128.231], ["M7", 326.000, 178.231], ["M7", 380.000, 28.231], ["M7", 380.000, 78.231], ["M7", 380.000, 128.231], ["M7", 380.000, 178.231], ["M7", 434.000, 28.231], ["M7", 434.000, 78.231], ["M7", 434.000, 128.231], ["M7", 434.000, 178.231], ["M7", 488.000, 28.231], ["M7", 488.000, 78.231], ["M7", 488.000, 128.231], ["M7", 488.000, 178.231]]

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
