set horizontal_pitch 0.68
set horizontal_offset 0.34
set vertical_pitch 0.46
set vertical_offset 0.23

# Bus bits in the order given, first to last
proc bits {name first last} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc on_track {value pitch offset} {
    expr {round(($value - $offset) / $pitch) * $pitch + $offset}
}

# Places the ports in order along one edge, a whole number of tracks apart, centred on the middle.
proc place_edge {ports edge layer middle pitch} {
    set vertical [expr {$edge in {north south}}]
    set track_pitch [expr {$vertical ? $::vertical_pitch : $::horizontal_pitch}]
    set track_offset [expr {$vertical ? $::vertical_offset : $::horizontal_offset}]
    set pitch [expr {max(1, floor($pitch / $track_pitch)) * $track_pitch}]
    set first [expr {$middle - $pitch * ([llength $ports] - 1) / 2.0}]
    set index 0
    foreach port $ports {
        set along [on_track [expr {$first + $index * $pitch}] $track_pitch $track_offset]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $::die_x1 $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::die_y1] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# WEST AND EAST
# Both revisions share these positions, so the pins stay within the band of the narrowed revision.
set west [concat prior_ready prior_valid prior_frame [bits prior_tag 3 0] prior_first [bits prior_data 63 0] \
    pix_in_ready pix_in_valid [bits pix_in_data 15 0]]
set east [concat wb_ready wb_valid wb_frame [bits wb_tag 3 0] wb_first [bits wb_data 63 0] \
    pix_out_ready pix_out_valid [bits pix_out_data 15 0]]
set side_low [expr {$band_y0 + $macro_keep_out}]
set side_high [expr {$shared_band_y1 - $macro_keep_out}]
set side_middle [expr {($side_low + $side_high) / 2}]
set side_pitch [expr {($side_high - $side_low) / ([llength $west] - 1)}]
# Listed from north to south
place_edge [lreverse $west] west $pin_layer_horizontal $side_middle $side_pitch
place_edge [lreverse $east] east $pin_layer_horizontal $side_middle $side_pitch

# NORTH
# The same x positions serve the north edge of either revision.
set north [concat [bits ring_in_data 0 7] ring_in_valid ring_out_valid [bits ring_out_data 7 0]]
set north_pitch [expr {($core_x1 - $core_x0) / [llength $north]}]
place_edge $north north $pin_layer_vertical [expr {($core_x0 + $core_x1) / 2}] $north_pitch

# SOUTH
# Clocks and resets in the middle of the two gaps of the south row, scan ports around them.
set south_west [concat [bits scan_in 0 8] clk rst_n scan_en test_mode [bits scan_in 9 16]]
set south_east [concat [bits scan_out 0 8] ring_clk ring_rst_n [bits scan_out 9 16]]
set gap_pitch [expr {min(2.76, ($row_gap - 2 * $macro_keep_out) / [llength $south_west])}]
place_edge $south_west south $pin_layer_vertical [expr {$west_x + $width_512 + $row_gap / 2}] $gap_pitch
place_edge $south_east south $pin_layer_vertical [expr {$middle_x + $width_512 + $row_gap / 2}] $gap_pitch
