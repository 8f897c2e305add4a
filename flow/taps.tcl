# Rows are cut around the macros with the keep-out, and out of the channels that are kept empty, all but a strip
# along each macro edge for the buffers and flops at the macro pins. Those channels reach to the core's west edge, and the column between DLB and that edge loses its rows too, since rails there
# would make a piece of the grid that no strap joins to the rest. Taps follow the rows.
cut_rows -halo_width_x $macro_keep_out -halo_width_y $macro_keep_out
source flow/channels.tcl
set core_x0 [[[ord::get_db_block] getCoreArea] xMin]
set channel_x1 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $empty_channels_beside {
        if {[string match $pattern [$inst getName]]} {
            set channel_x1 [expr {max($channel_x1, [[$inst getBBox] xMax] + [dbu $macro_keep_out] * $mouth_keep_outs)}]
        }
    }
}
set strip [dbu $pin_strip]
foreach box [channels_beside $empty_channels_beside] {
    cut_rows_in [list $core_x0 [expr {[lindex $box 1] + $strip}] [expr {max([lindex $box 2], $channel_x1)}] \
        [expr {[lindex $box 3] - $strip}]]
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $empty_channels_beside {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set keep [dbu $macro_keep_out]
            set low [expr {$west_aligned ? [[[ord::get_db_block] getCoreArea] yMin] : [$box yMin] - $keep}]
            set high [expr {$west_aligned ? [[[ord::get_db_block] getCoreArea] yMax] : [$box yMax] + $keep}]
            cut_rows_in [list $core_x0 $low [$box xMin] $high]
        }
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_keep_out -halo_width_y $macro_keep_out
