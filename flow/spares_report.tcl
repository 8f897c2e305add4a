source flow/settings.tcl
source flow/setup.tcl
source flow/channels.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set report [open $::env(SPARES_REPORT) w]

proc area_um2 {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / [$::block getDbUnitsPerMicron] ** 2}
}

# CLUSTERS
# A cluster stands at the mean of its cells' centres.
set spare_area 0.0
set spare_count 0
set logic_area 0.0
set macro_area 0.0
set logic_cells {}
array set cluster_x {}
array set cluster_y {}
array set cluster_size {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $inst]}]
        continue
    }
    if {![string match CORE* [$master getType]]} continue
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_} $name -> cluster]} {
        set box [$inst getBBox]
        lappend cluster_x($cluster) [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend cluster_y($cluster) [expr {([$box yMin] + [$box yMax]) / 2}]
        incr spare_count
        set spare_area [expr {$spare_area + [area_um2 $inst]}]
        continue
    }
    if {[regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]} continue
    set logic_area [expr {$logic_area + [area_um2 $inst]}]
    if {![string match *__diode_* [$master getName]]} {
        lappend logic_cells $inst
    }
}
set clusters {}
puts $report "cluster  x_um     y_um     cells"
foreach cluster [lsort [array names cluster_x]] {
    set x [expr {[tcl::mathop::+ {*}$cluster_x($cluster)] / [llength $cluster_x($cluster)]}]
    set y [expr {[tcl::mathop::+ {*}$cluster_y($cluster)] / [llength $cluster_y($cluster)]}]
    lappend clusters [list $x $y]
    puts $report [format "%-8s %8.1f %8.1f %4d" spare_$cluster [microns $x] [microns $y] [llength $cluster_x($cluster)]]
}

# DISTANCE TO THE NEAREST CLUSTER
# Manhattan and straight-line distance from each logic cell's centre, taps, fill, decaps and diodes aside. Utilization counts the
# cells less taps, fill and decaps over the core less the macros. Cells in the channels beside DLB, whose rows run
# on to the core's west edge and hold no cluster, are counted apart.
set beside_dlb [channels_beside $empty_channels_beside]
set farthest 0
set farthest_cell ""
set farthest_dlb 0
set farthest_dlb_cell ""
set over_150 0
set farthest_straight 0
set farthest_dlb_straight 0
set straight_over_150 0
foreach inst $logic_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    set nearest_straight -1
    foreach point $clusters {
        lassign $point cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
        set straight [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest_straight < 0 || $straight < $nearest_straight} {
            set nearest_straight $straight
        }
    }
    set in_dlb_strip 0
    foreach channel $beside_dlb {
        lassign $channel x0 y0 x1 y1
        if {$x <= $x1 && $y >= $y0 && $y <= $y1} {
            set in_dlb_strip 1
        }
    }
    if {$in_dlb_strip} {
        if {$nearest > $farthest_dlb} {
            set farthest_dlb $nearest
            set farthest_dlb_cell [$inst getName]
        }
        set farthest_dlb_straight [expr {max($farthest_dlb_straight, $nearest_straight)}]
        continue
    }
    set farthest_straight [expr {max($farthest_straight, $nearest_straight)}]
    if {$nearest_straight > [dbu 150]} {
        incr straight_over_150
    }
    if {$nearest > [dbu 150]} {
        incr over_150
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
}

# FIGURES
set free_area [expr {double([$core dx]) * [$core dy] / [$block getDbUnitsPerMicron] ** 2 - $macro_area}]
set figures [list \
    spare_clusters [llength $clusters] \
    spare_cells $spare_count \
    spare_area_um2 [format %.1f $spare_area] \
    utilization_without_spares_pct [format %.2f [expr {100 * $logic_area / $free_area}]] \
    utilization_with_spares_pct [format %.2f [expr {100 * ($logic_area + $spare_area) / $free_area}]] \
    logic_cells [llength $logic_cells] \
    farthest_logic_cell_um [format %.1f [microns $farthest]] \
    farthest_logic_cell $farthest_cell \
    logic_cells_over_150_um $over_150 \
    farthest_logic_cell_straight_um [format %.1f [microns $farthest_straight]] \
    logic_cells_over_150_um_straight $straight_over_150 \
    farthest_beside_dlb_um [format %.1f [microns $farthest_dlb]] \
    farthest_beside_dlb_straight_um [format %.1f [microns $farthest_dlb_straight]] \
    farthest_beside_dlb_cell $farthest_dlb_cell]
puts $report ""
foreach {name value} $figures {
    puts $report "$name $value"
    report_figure $name $value
}
close $report
if {[llength $clusters] != $spare_clusters || $spare_count != $spare_clusters * 18} {
    error "[llength $clusters] clusters and $spare_count spare cells, not $spare_clusters and [expr {$spare_clusters * 18}]"
}
