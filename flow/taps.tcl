# Rows are cut around the macros with the keep-out, and taps follow the cut rows.
cut_rows -halo_width_x $macro_keep_out -halo_width_y $macro_keep_out
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_keep_out -halo_width_y $macro_keep_out
