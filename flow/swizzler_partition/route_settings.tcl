# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set far_branch_distance 40.0

# timing repair, in ps
# Sign-off on the extracted layout read setup 33 ps and hold 7 ps worse than the
# global route's estimate. A hold margin of 12 ps asked for more than 6,900 buffers after
# the tree, mostly at the intake's port and scan inputs, and stopped the repair.
set setup_margin 35
set hold_margin 6

# One buffer drove 81 selects at 375 ps on the extracted layout, under the 320 ps limit on
# the estimate, so the repair after global routing aims below the limit. A fanout limit split
# 58 nets at 64, or 265 at 32, without regard to timing, and cost 240 ps or more.
set slew_margin 15

# routing
# The detailed router finds far less room on M2 than the global route counts,
# between the cell pins and the M2 rails of every row, so M2 is derated most.
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25}
set route_iterations 20

# fill, taken in every Vt because a filler must match the implant of its neighbours
set fill_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
