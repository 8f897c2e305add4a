# Spare clusters, placed after global placement and legalized with the rest. Candidate points lie on the rows
# outside the channels beside DLB. The first cluster takes the candidate nearest the middle of them all, and each
# further cluster the candidate farthest from every cluster placed so far, so the clusters spread evenly over any
# outline and the farthest row point stays close to a cluster.

# CANDIDATE POINTS
set spare_block [ord::get_db_block]
set excluded [channels_beside $empty_channels_beside]
set step [dbu $spare_sample]
set candidate_points {}
set row_height 0
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    set outside 1
    foreach channel $excluded {
        lassign $channel cx0 cy0 cx1 cy1
        if {[$box xMin] < $cx1 && [$box xMax] > $cx0 && [$box yMin] < $cy1 && [$box yMax] > $cy0} {
            set outside 0
        }
    }
    if {!$outside} continue
    # every fourth row is enough, since four rows are about one sample step
    set index [expr {[$box yMin] / $row_height}]
    if {$index % 4 != 0} continue
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        lappend candidate_points [list $x [$box yMin]]
    }
}
if {[llength $candidate_points] < $spare_clusters} {
    error "only [llength $candidate_points] candidate points for $spare_clusters spare clusters"
}

# CLUSTER POINTS
set sum_x 0
set sum_y 0
foreach point $candidate_points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
}
set middle_x [expr {$sum_x / [llength $candidate_points]}]
set middle_y [expr {$sum_y / [llength $candidate_points]}]
set nearest_distance {}
foreach point $candidate_points {
    lassign $point x y
    lappend nearest_distance [expr {-(abs($x - $middle_x) + abs($y - $middle_y))}]
}
set cluster_points {}
while {[llength $cluster_points] < $spare_clusters} {
    set best 0
    for {set i 1} {$i < [llength $candidate_points]} {incr i} {
        if {[lindex $nearest_distance $i] > [lindex $nearest_distance $best]} {
            set best $i
        }
    }
    lassign [lindex $candidate_points $best] bx by
    lappend cluster_points [list $bx $by]
    for {set i 0} {$i < [llength $candidate_points]} {incr i} {
        lassign [lindex $candidate_points $i] x y
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {[llength $cluster_points] == 1 || $distance < [lindex $nearest_distance $i]} {
            lset nearest_distance $i $distance
        }
    }
}

# CLUSTERS
# Gates and the tie cell are held against repair. The flops stay free, because the tree builder stops on a held
# flop; with their clock tied low they are no clock sinks.
set tie_master [[ord::get_db] findMaster $tie_cell]
set width_limit [dbu $spare_cluster_width]
set cluster 0
foreach point $cluster_points {
    lassign $point x0 y0
    set prefix spare_[format %02d $cluster]
    set tie [odb::dbInst_create $spare_block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $spare_block ${prefix}_low]
    [$tie findITerm LO] connect $low
    set cluster_cells [list $tie]
    set held_cells [list $tie]
    foreach {cell count} $spare_cells {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
        if {$master eq "NULL"} {
            error "no spare master $cell"
        }
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $spare_block $master ${prefix}_${cell}_$i]
            lappend cluster_cells $inst
            if {[string match diode_* $cell]} {
                lappend held_cells $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            if {![string match sdf* $cell]} {
                lappend held_cells $inst
            }
        }
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 1
    }
    set x $x0
    set y $y0
    foreach inst $cluster_cells {
        if {$x - $x0 > $width_limit} {
            set x $x0
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
    incr cluster
}
global_connect
report_figure spare_clusters $cluster
report_figure spare_cells [expr {$cluster * ([tcl::mathop::+ {*}[dict values $spare_cells]] + 1)}]
report_figure spare_farthest_candidate_um [format %.1f [microns [tcl::mathfunc::max {*}$nearest_distance]]]
