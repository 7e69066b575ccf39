# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5

# timing repair, in ps
set setup_margin 5
set hold_margin 3

# routing
# The detailed router finds far less room on M2 than the global route counts,
# between the cell pins and the M2 rails of every row, so M2 is derated most.
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25}
set route_iterations 20

# fill, taken in every Vt because a filler must match the implant of its neighbours
set fill_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
