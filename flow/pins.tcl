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

# WEST
# West pins stand where the channels beside the west band macro open, each group at its channel, two tracks
# apart: the upper group runs down from the top of the upper channel and the lower group up from the bottom of
# the lower one. Both revisions share the positions.
set prior_flags [concat prior_ready prior_valid prior_frame [bits prior_tag 3 0] prior_first]
set prior [concat $prior_flags [bits prior_data 63 0]]
set pixel [concat pix_in_ready pix_in_valid [bits pix_in_data 15 0]]
# Prior data bits i and i + 32 meet in one register after the pins, so they stand together. The lowest pairs go to
# the south channel and the rest to the north one, as many as balance the two channels' load.
proc prior_pairs {bits} {
    set names {}
    foreach bit $bits {
        lappend names "prior_data\[$bit\]" "prior_data\[[expr {$bit + 32}]\]"
    }
    return $names
}
set south_bits {}
set north_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
    if {$bit < $prior_pairs_south} {
        lappend south_bits $bit
    } else {
        set north_bits [linsert $north_bits 0 $bit]
    }
}
if {$arrangement eq "column" && $dlb_orientation in {R180 MX}} {
    set upper [concat $pixel $prior_flags [prior_pairs $north_bits]]
    set lower [prior_pairs $south_bits]
} elseif {$arrangement eq "column"} {
    set upper [bits prior_data 63 0]
    set lower [concat $pixel $prior_flags]
} else {
    set upper $prior
    set lower $pixel
}
proc place_run {ports edge layer start step} {
    set index 0
    foreach port $ports {
        set along [on_track [expr {$start + $index * $step}] $::horizontal_pitch $::horizontal_offset]
        set x [expr {$edge eq "west" ? 0 : $::die_x1}]
        place_pin -pin_name $port -layer $layer -location [list $x $along] -force_to_die_boundary
        incr index
    }
}
lassign $west_channels lower_low lower_high upper_low upper_high
set pin_step [expr {$pin_tracks * $horizontal_pitch}]
place_run $upper west $pin_layer_horizontal [expr {$upper_high - $macro_keep_out}] -$pin_step
place_run $lower west $pin_layer_horizontal [expr {$lower_low + $macro_keep_out}] $pin_step

# EAST
if {$east_pins eq "split"} {
    # Half at each channel beside RLB: the first half down from the top of the upper channel, the rest up from
    # the bottom of the lower one.
    set east [concat wb_ready wb_valid wb_frame [bits wb_tag 3 0] wb_first [bits wb_data 63 0] \
        pix_out_ready pix_out_valid [bits pix_out_data 15 0]]
    set half [expr {[llength $east] / 2}]
    lassign $east_channels lower_low lower_high upper_low upper_high
    place_run [lrange $east 0 [expr {$half - 1}]] east $pin_layer_horizontal [expr {$upper_high - $macro_keep_out}] -$pin_step
    place_run [lreverse [lrange $east $half end]] east $pin_layer_horizontal [expr {$lower_low + $macro_keep_out}] $pin_step
} elseif {$east_pins eq "grouped"} {
    # Likewise at the channels beside RLB: the write-back above it and the pixel output below.
    set writeback [concat wb_ready wb_valid wb_frame [bits wb_tag 3 0] wb_first [bits wb_data 63 0]]
    set output [concat pix_out_ready pix_out_valid [bits pix_out_data 15 0]]
    lassign $east_channels lower_low lower_high upper_low upper_high
    set east_step [expr {$east_pin_tracks * $horizontal_pitch}]
    place_run $writeback east $pin_layer_horizontal [expr {$upper_high - $macro_keep_out}] -$east_step
    place_run $output east $pin_layer_horizontal [expr {$lower_low + $macro_keep_out}] $east_step
} else {
    # Spread over the band that both revisions share, listed from north to south.
    set east [concat wb_ready wb_valid wb_frame [bits wb_tag 3 0] wb_first [bits wb_data 63 0] \
        pix_out_ready pix_out_valid [bits pix_out_data 15 0]]
    set side_low [expr {$band_y0 + $macro_keep_out}]
    set side_high [expr {$band_y1 - $macro_keep_out}]
    set side_pitch [expr {($side_high - $side_low) / ([llength $east] - 1)}]
    place_edge [lreverse $east] east $pin_layer_horizontal [expr {($side_low + $side_high) / 2}] $side_pitch
}

# NORTH
# Over the gap between PP0 and AL2, where nothing else crosses the die edge, six tracks apart. The x positions
# serve the north edge of either revision.
set north [concat [bits ring_in_data 0 7] ring_in_valid ring_out_valid [bits ring_out_data 7 0]]
place_edge $north north $pin_layer_vertical [expr {($middle_x + $width_512 + $east_x) / 2}] 2.76

# SOUTH
# Clocks and resets in the middle of the two gaps of the south row, scan ports around them.
set south_west [concat [bits scan_in 0 8] clk rst_n scan_en test_mode [bits scan_in 9 16]]
set south_east [concat [bits scan_out 0 8] ring_clk ring_rst_n [bits scan_out 9 16]]
set gap_pitch [expr {min(2.76, ($row_gap - 2 * $macro_keep_out) / [llength $south_west])}]
place_edge $south_west south $pin_layer_vertical [expr {$west_x + $width_512 + $row_gap / 2}] $gap_pitch
place_edge $south_east south $pin_layer_vertical [expr {$middle_x + $width_512 + $row_gap / 2}] $gap_pitch
