# Macro positions are chosen in the narrowed outline. The base revision is the same floorplan with the strip added
# at the north edge: what stands in the north row moves up with the edge, and everything else stays where it is.
# In R0 port 0 is on the south edge with its controls on the west edge, and port 1 is on the north edge with its
# address on the east edge.

set row_gap [expr {($core_x1 - $core_x0 - 3 * $width_512) / 2}]
if {$row_gap < $macro_gap_min} {
    error "the core leaves [format %.1f $row_gap] um between row macros, under $macro_gap_min"
}
set west_x $core_x0
set middle_x [expr {round(($core_x0 + $core_x1 - $width_512) / 2 / $site_width) * $site_width}]
set east_x [expr {$core_x1 - $width_512}]

# Top edges on the SRAM grid: the highest at or under a limit, and the lowest at or over one.
proc top_under {limit} {
    set top [expr {floor(($limit - $::sram_offset) / $::sram_step) * $::sram_step + $::sram_offset}]
    expr {round($top * 1000) / 1000.0}
}
proc top_over {limit} {
    set top [expr {ceil(($limit - $::sram_offset) / $::sram_step) * $::sram_step + $::sram_offset}]
    expr {round($top * 1000) / 1000.0}
}

# Row positions. The north row hangs from the current revision's core edge, and the band between the rows of the
# narrowed revision is the part that both revisions share.
set south_y [expr {[top_over [expr {$core_y0 + $height_512}]] - $height_512}]
set north_y [expr {[top_under $core_y1] - $height_512}]
set narrow_north_y [expr {[top_under $narrow_core_y1] - $height_512}]
set lift [expr {$north_y - $narrow_north_y}]
set band_y0 [expr {$south_y + $height_512}]
set band_y1 $narrow_north_y

# ARRANGEMENT
# Each macro: label, master, instance pattern, x, y in the narrowed revision, orientation, and whether it moves
# with the north edge.
switch $arrangement {
    column {
        # DLB in the band between AL0 and AL1, port 0 up; the channels share the traffic past it equally.
        set dlb_x [expr {$core_x0 + $dlb_west_column}]
        set dlb_y [expr {[top_under [expr {($band_y0 + $band_y1 + $height_512) / 2 + $dlb_shift}]] - $height_512}]
        set column_x [expr {$west_aligned ? $dlb_x : $west_x}]
        set macros [list \
            AL0 $sram_512 *u_decompose?u_al0?u_macro $column_x $narrow_north_y MY north \
            AL1 $sram_512 *u_decompose?u_al1?u_macro $column_x $south_y R180 south \
            DLB $sram_512 *u_decompose?u_dlb?u_macro $dlb_x $dlb_y $dlb_orientation band]
        set west_channels [list $band_y0 $dlb_y [expr {$dlb_y + $height_512}] $band_y1]
    }
    outward {
        # AL0 and AL1 face the die edges, so that their nets run east in channels of their own to the row gaps,
        # and the channels beside DLB keep only its own nets and the west pins.
        set al0_y [expr {[top_under [expr {$narrow_core_y1 - $edge_channel}]] - $height_512}]
        set al1_y [expr {[top_over [expr {$core_y0 + $edge_channel + $height_512}]] - $height_512}]
        set dlb_x [expr {$core_x0 + $dlb_west_column}]
        set dlb_y [expr {[top_under [expr {($al1_y + $height_512 + $al0_y + $height_512) / 2}]] - $height_512}]
        set macros [list \
            AL0 $sram_512 *u_decompose?u_al0?u_macro $west_x $al0_y R180 north \
            AL1 $sram_512 *u_decompose?u_al1?u_macro $west_x $al1_y MY south \
            DLB $sram_512 *u_decompose?u_dlb?u_macro $dlb_x $dlb_y R0 band]
        set west_channels [list [expr {$al1_y + $height_512}] $dlb_y [expr {$dlb_y + $height_512}] $al0_y]
    }
    row {
        # DLB in the north row with port 1 in a channel along the die edge, and AL0 in the band facing AL1.
        set dlb_x [expr {$core_x0 + $dlb_west_column}]
        set dlb_y [expr {[top_under [expr {$narrow_core_y1 - $port1_channel}]] - $height_512}]
        set upper_share 0.48
        set free [expr {$dlb_y - $band_y0 - $height_512}]
        set al0_y [expr {[top_under [expr {$dlb_y - $upper_share * $free}]] - $height_512}]
        set macros [list \
            DLB $sram_512 *u_decompose?u_dlb?u_macro $dlb_x $dlb_y MY north \
            AL1 $sram_512 *u_decompose?u_al1?u_macro $west_x $south_y R180 south \
            AL0 $sram_512 *u_decompose?u_al0?u_macro $west_x $al0_y MY band]
        set west_channels [list $band_y0 $al0_y [expr {$al0_y + $height_512}] $dlb_y]
    }
}
set rlb_x [expr {round(($core_x1 - $band_column - $width_256) / $site_width) * $site_width}]
set rlb_y [expr {[top_under [expr {($band_y0 + $band_y1 + $height_256) / 2 + $rlb_shift}]] - $height_256}]
set east_channels [list $band_y0 $rlb_y [expr {$rlb_y + $height_256}] $band_y1]
lappend macros \
    PP0 $sram_512 *u_prefetch?u_pp0?u_macro $middle_x $narrow_north_y R0 north \
    AL2 $sram_512 *u_align?u_al2?u_macro $east_x $narrow_north_y R0 north \
    PP1 $sram_512 *u_prefetch?u_pp1?u_macro $middle_x $south_y MX south \
    AL3 $sram_512 *u_align?u_al3?u_macro $east_x $south_y MX south \
    RLB $sram_256 *u_reconstruct?u_rlb?u_macro $rlb_x $rlb_y R0 band

foreach {label master pattern x y orientation side} $macros {
    if {$side eq "north"} {
        set y [expr {$y + $lift}]
    }
    set inst [find_macro $master $pattern]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    report_figure macro "$label [$inst getName] $orientation [format %.2f $x] [format %.2f $y]"
}
report_figure row_gap_um [format %.1f $row_gap]
report_figure west_channels_um [join [lmap {low high} $west_channels {format %.1f [expr {$high - $low}]}]]
