# Contacts that the cell abstracts leave out (flow/cell_contacts.py writes them from the kit's GDS) become
# obstructions of their cells before detailed routing, so that the router keeps its own li1-to-met1 vias clear of
# them. Without them a via beside a hidden contact merged with it into a cut that the kit's deck fails (ct.1_b).
# Masters that already carry a shape are left as they are, so the procedure can run in every routing stage.
proc add_cell_contacts {} {
    source $::env(CELL_CONTACTS)
    set mcon [[ord::get_db_tech] findLayer mcon]
    set scale [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 1000.0}]
    set masters 0
    set added 0
    foreach {name rects} $cell_contacts {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} continue
        incr masters
        set present {}
        foreach obs [$master getObstructions] {
            if {[$obs getTechLayer] eq $mcon} {
                lappend present [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
            }
        }
        foreach rect $rects {
            set box [lmap value $rect {expr {round($value * $scale)}}]
            if {$box in $present} continue
            if {[odb::dbBox_create $master $mcon {*}$box] eq "NULL"} {
                error "cannot add an mcon obstruction to $name"
            }
            incr added
        }
    }
    report_figure cell_contacts_added $added
    report_figure cell_contacts_masters $masters
}
