# Rows are cut around the macros with the keep-out, and out of the channels that are kept empty. Taps follow the rows.
cut_rows -halo_width_x $macro_keep_out -halo_width_y $macro_keep_out
source flow/channels.tcl
foreach box [channels_beside $empty_channels_beside] {
    cut_rows_in $box
}
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_keep_out -halo_width_y $macro_keep_out
