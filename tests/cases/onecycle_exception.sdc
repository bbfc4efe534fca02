# Deliberately wrong: exceptions on both one-cycle path classes, read after func.sdc
set window_entries [get_cells u_row_buffer/u_window/gen_frame_slot*.entry*]
set_false_path -through [get_pins {u_row_buffer/u_row_store/gen_bank[2].u_sram/u_macro/rd_out[7]}] -to $window_entries
set_max_delay 900 -to [get_cells {u_row_buffer/u_window/gen_reference_slot[1]*.entry*}]
set_multicycle_path -setup 2 -from [get_cells {u_row_buffer/u_window/frame_pointer[*}] -to [get_cells {u_lane1/frames[*}]
