# Spaces between macros, or between a macro and the core edge, narrower than channel_limit. Boxes in database
# units, inside the keep-out.
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Along the long sides: above each macro up to the next macro or the core's top edge, and below a macro that has
# nothing under it down to the core's bottom edge.
proc macro_channels {} {
    set core [[ord::get_db_block] getCoreArea]
    set keep [dbu $::macro_keep_out]
    set limit [dbu $::channel_limit]
    set boxes [macro_boxes]
    set channels {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set top [$core yMax]
        set left $x0
        set right $x1
        set below_free 1
        foreach other $boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$ox0 >= $x1 || $ox1 <= $x0} continue
            if {$oy0 >= $y1 && $oy0 < $top} {
                set top $oy0
                set left [expr {max($x0, $ox0)}]
                set right [expr {min($x1, $ox1)}]
            }
            if {$oy1 <= $y0} {
                set below_free 0
            }
        }
        if {$top - $y1 > 2 * $keep && $top - $y1 < $limit} {
            lappend channels [list $left [expr {$y1 + $keep}] $right [expr {$top - $keep}]]
        }
        set bottom [$core yMin]
        if {$below_free && $y0 - $bottom > 2 * $keep && $y0 - $bottom < $limit} {
            lappend channels [list $x0 [expr {$bottom + $keep}] $x1 [expr {$y0 - $keep}]]
        }
    }
    return $channels
}

# Between the ends of macros side by side, and between a macro's end and the core's edge where the ports are
proc macro_gaps {} {
    set core [[ord::get_db_block] getCoreArea]
    set keep [dbu $::macro_keep_out]
    set limit [dbu $::channel_limit]
    set boxes [macro_boxes]
    set gaps {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set east [$core xMax]
        foreach other $boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$ox0 >= $x1 && $oy0 < $y1 && $oy1 > $y0 && $ox0 < $east} {
                set east $ox0
                set low [expr {max($y0, $oy0)}]
                set high [expr {min($y1, $oy1)}]
            }
        }
        if {$east < [$core xMax] && $east - $x1 < $limit} {
            lappend gaps [list [expr {$x1 + $keep}] $low [expr {$east - $keep}] $high]
        } elseif {$east == [$core xMax] && $east - $x1 > $keep && $east - $x1 < $limit} {
            lappend gaps [list [expr {$x1 + $keep}] $y0 $east $y1]
        }
    }
    return $gaps
}

# Rows are taken out of a box: each row that crosses it is split into the parts on either side.
proc cut_rows_in {box} {
    lassign $box bx0 by0 bx1 by1
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMax] <= $by0 || [$rbox yMin] >= $by1 || [$rbox xMax] <= $bx0 || [$rbox xMin] >= $bx1} continue
        set site [$row getSite]
        set width [$site getWidth]
        set spacing [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$rbox yMin]
        set x0 [$rbox xMin]
        set x1 [$rbox xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($bx0 - $x0) / $spacing}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $west_sites $spacing
        }
        set east_x [expr {$x0 + int(ceil(double($bx1 - $x0) / $spacing)) * $spacing}]
        set east_sites [expr {($x1 - $east_x) / $spacing}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $spacing
        }
    }
}

# The channels that run along one of the macros named by instance pattern, and the rest
proc channels_beside {patterns} {
    set keep [dbu $::macro_keep_out]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set beside {}
    foreach channel [macro_channels] {
        lassign $channel cx0 cy0 cx1 cy1
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 < $cx1 && $x1 > $cx0 && ($y1 + $keep == $cy0 || $y0 - $keep == $cy1)} {
                lappend beside $channel
                break
            }
        }
    }
    return $beside
}

proc channels_elsewhere {patterns} {
    set beside [channels_beside $patterns]
    set rest {}
    foreach channel [macro_channels] {
        if {$channel ni $beside} {
            lappend rest $channel
        }
    }
    return $rest
}
