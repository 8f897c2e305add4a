# Row macros use port 0 only and face it to the band, with their control pins towards the gaps between them.
# In R0 port 0 is on the south edge and its controls on the west edge.

set row_gap [expr {($core_x1 - $core_x0 - 3 * $width_512) / 2}]
if {$row_gap < $macro_gap_min} {
    error "the core leaves [format %.1f $row_gap] um between row macros, under $macro_gap_min"
}
set west_x $core_x0
set middle_x [expr {round(($core_x0 + $core_x1 - $width_512) / 2 / $site_width) * $site_width}]
set east_x [expr {$core_x1 - $width_512}]
set north_y [expr {$core_y1 - $height_512}]
set south_y $core_y0

# DLB and RLB stand in the middle of the band, with room for wires on both port edges.
proc band_y {height} {
    set y [expr {round((($::band_y0 + $::band_y1 - $height) / 2) / 0.34) * 0.34}]
    set best $y
    for {set step -10} {$step <= 10} {incr step} {
        set trial [expr {$y + $step * 0.34}]
        if {[sram_offset_error [expr {$trial + $height}]] < [sram_offset_error [expr {$best + $height}]]} {
            set best $trial
        }
    }
    return $best
}
set dlb_x [expr {$core_x0 + $band_column}]
set rlb_x [expr {round(($core_x1 - $band_column - $width_256) / $site_width) * $site_width}]

set macros [list \
    AL0 $sram_512 *u_decompose?u_al0?u_macro $west_x $north_y MY \
    PP0 $sram_512 *u_prefetch?u_pp0?u_macro $middle_x $north_y R0 \
    AL2 $sram_512 *u_align?u_al2?u_macro $east_x $north_y R0 \
    AL1 $sram_512 *u_decompose?u_al1?u_macro $west_x $south_y R180 \
    PP1 $sram_512 *u_prefetch?u_pp1?u_macro $middle_x $south_y MX \
    AL3 $sram_512 *u_align?u_al3?u_macro $east_x $south_y MX \
    DLB $sram_512 *u_decompose?u_dlb?u_macro $dlb_x [band_y $height_512] R0 \
    RLB $sram_256 *u_reconstruct?u_rlb?u_macro $rlb_x [band_y $height_256] R0]

foreach {label master pattern x y orientation} $macros {
    set inst [find_macro $master $pattern]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    report_figure macro "$label [$inst getName] $orientation [format %.2f $x] [format %.2f $y]"
}
report_figure row_gap_um [format %.1f $row_gap]
