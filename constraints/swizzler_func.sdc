set core_period 893
set apb_period 10000
source [file join [file dirname [info script]] swizzler_common.sdc]

# the register file abuts the write ports
set_load 4 [get_ports rf_wr_*]

# functional mode holds both scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The test controller holds the chain inputs low outside test, so no chain carries data in this mode.
set_case_analysis 0 [get_ports scan_in*]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# texture unit
set texture_in [get_ports {tex_req_ready tex_ret_valid tex_ret_data* tex_ret_tag* tex_ret_texel* tex_ret_row* tex_ret_lanes* tex_ret_last}]
set texture_out [get_ports {tex_req_valid tex_req_data* tex_ret_credit}]
set_input_delay {*}$core -max 450 $texture_in
set_input_delay {*}$core -min 0 $texture_in
set_output_delay {*}$core -max 450 $texture_out
set_output_delay {*}$core -min 0 $texture_out

# issue intake
set_input_delay {*}$core -max 400 [get_ports {issue_valid issue_data*}]
set_input_delay {*}$core -min 0 [get_ports {issue_valid issue_data*}]
set_output_delay {*}$core -max 400 [get_ports issue_ready]
set_output_delay {*}$core -min 0 [get_ports issue_ready]

# register file write ports and grants
set_output_delay {*}$core -max 360 [get_ports rf_wr_*]
set_output_delay {*}$core -min 0 [get_ports rf_wr_*]
set_input_delay {*}$core -max 330 [get_ports rf_grant_bank*]
set_input_delay {*}$core -min 0 [get_ports rf_grant_bank*]

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan outputs
# In the netlist before scan the partitions' chain outputs reach these ports
# straight from their last flops. Nothing outside reads them in this mode, so
# they take a nominal budget of 100 ps.
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
