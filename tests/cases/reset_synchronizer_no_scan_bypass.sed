# the reset leaves through both synchronizer stages in scan_mode too
s/assign reset_out_n = scan_mode ? reset_in_n : second_stage;/assign reset_out_n = second_stage;/
