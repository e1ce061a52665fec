# Well taps, with the rows cut back around the macros by their halo

source flow/common.tcl
load_stage pins

tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage taps
