source flow/setup.tcl
load_stage floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set keep [dbu $macro_keep_out]

# CHANNELS
# The placer would fill the gaps between row macros, and global routing then overflows at their mouths, so the gaps
# are held to a low density. Emptied altogether they took a sixth of the free area and left the band too full to
# route in the narrowed revision. The channels above and below DLB and RLB carry the traffic past them, so they
# are held to a low density that leaves room for the cells at the macros' own pins.
set row_macros {}
set band_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
        lappend row_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend band_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set row_macros [lsort -integer -index 1 [lsort -integer -index 0 $row_macros]]
set gaps {}
foreach left [lrange $row_macros 0 end-1] right [lrange $row_macros 1 end] {
    lassign $left x0 y0 x1 y1
    lassign $right next_x0 next_y0
    if {$y0 != $next_y0} continue
    lappend gaps [create_blockage -max_density $gap_density -region [list [microns [expr {$x1 + $keep}]] \
        [microns $y0] [microns [expr {$next_x0 - $keep}]] [microns $y1]]]
}
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach box $row_macros {
    lassign $box x0 y0 x1 y1
    if {$y0 == [$core yMin]} {
        set band_y0 [expr {max($band_y0, $y1)}]
    } else {
        set band_y1 [expr {min($band_y1, $y0)}]
    }
}
set channels {}
foreach box $band_macros {
    lassign $box x0 y0 x1 y1
    set below [list [expr {$band_y0 + $keep}] [expr {$y0 - $keep}]]
    set above [list [expr {$y1 + $keep}] [expr {$band_y1 - $keep}]]
    foreach {bottom top} [concat $below $above] {
        lappend channels [create_blockage -max_density $channel_density \
            -region [list [microns $x0] [microns $bottom] [microns $x1] [microns $top]]]
    }
}

# SYNCHRONIZER STAGES
# Timing-driven placement may put a buffer between a synchronizer's two stages, which the stitch keeps next to each
# other. Their nets are held until the stitch. scan_en is left free, because held unbuffered it misled the placer's
# timing by about 3 ns. The stitch takes out whatever the placer put on scan_en and builds its own tree.
set held_nets {}
foreach inst [synchronizer_first_stages] {
    lappend held_nets [[$inst findITerm Q] getNet]
}
set held_names [lmap net $held_nets {$net getName}]
set_dont_touch $held_names
foreach net $held_nets {
    if {![$net isDoNotTouch]} {
        error "[$net getName] is not held"
    }
}

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven
unset_dont_touch $held_names
source flow/stitch.tcl

# The density limits have done their work once the cells are spread, and the legalizer takes them for hard.
foreach channel [concat $channels $gaps] {
    odb::dbBlockage_destroy $channel
}

# PORTS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports
repair_design
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement
report_design_area

# TIMING AT PLACEMENT
# No timing repair runs here, so the figures show the RTL's own long paths.
estimate_parasitics -placement
report_figure setup_wns_ns [format %.3f [sta::worst_slack -max]]
report_figure setup_tns_ns [format %.3f [sta::total_negative_slack -max]]
file mkdir $stages/place
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $stages/place/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $stages/place/paths.rpt
save_stage place
