source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corner_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $stages/eco
source flow/contacts.tcl
add_cell_contacts

# Long nets through the rowless channels came out of extraction with far more load than their estimate, and
# repair had no rows beside them: sign-off found read-data, pin-register and address nets over their slew and
# capacitance limits. This round repairs them on the routed wires, extracted with the kit's rules, and routes
# again only what it changed.
# Each corner gets its own extraction: the rules at their maximum for the slow corner, at their minimum for the fast.
proc extract_corners {} {
    foreach {corner rules} [list slow $::env(ECO_RULES_MAX) fast $::env(ECO_RULES_MIN)] {
        extract_parasitics -for_timing -ext_model_file $rules
        write_spef $::stages/eco/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::stages/eco/$corner.spef
    }
}

proc electrical_misses {} {
    set misses 0
    foreach kind {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$kind -violators
        set text [sta::redirect_string_end]
        incr misses [regexp -all {VIOLATED} $text]
    }
    return $misses
}
extract_corners
report_figure eco_electrical_misses_before [electrical_misses]

# Register clock pins over the leaf slew at the slow corner. Sign-off holds them to 150 ps at typical, which the
# tree builder's bound at the slow corner left 3 ps short on a few leaves.
proc slow_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $::clock_leaf_slew} {
            lappend pins $pin
        }
    }
    return $pins
}

# The leaf buffer that drives such a pin takes the next size up.
proc upsize_clock_leaves {} {
    set resized 0
    foreach pin [slow_clock_pins] {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} continue
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $master -> size] || $size >= 16} continue
        replace_cell $inst sky130_fd_sc_hd__clkbuf_[expr {$size * 2}]
        incr resized
    }
    return $resized
}

# Each round repairs, places and routes again what it changed, until extraction finds no miss or for eco_rounds.
proc repair_round {round} {
    set block [ord::get_db_block]

    # Cells and places before the repair, to find what it changed
    foreach inst [$block getInsts] {
        set place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    report_figure eco_round_${round}_clock_leaves_resized [upsize_clock_leaves]
    repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
    repair_timing -hold -hold_margin $::hold_margin
    set_placement_padding -masters $::padded_cells -left 1 -right 1
    detailed_placement
    check_placement

    # Every net of a new, moved or resized cell loses its wires, and the incremental global route and the detailed
    # router lay them again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists place($name)] && $place($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    report_figure eco_round_${round}_nets_rerouted [dict size $touched]
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $::stages/eco/drc.rpt
    if {[check_antennas]} {
        repair_antennas $::antenna_diode -ratio_margin 30
        detailed_placement
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $::stages/eco/drc.rpt
    }
    extract_corners
    set misses [electrical_misses]
    set clock_misses [llength [slow_clock_pins]]
    report_figure eco_round_${round}_electrical_misses $misses
    report_figure eco_round_${round}_clock_pins_over $clock_misses
    return [expr {$misses + $clock_misses}]
}

report_figure eco_clock_pins_over_before [llength [slow_clock_pins]]
set misses [expr {[electrical_misses] + [llength [slow_clock_pins]]}]
for {set round 1} {$round <= $eco_rounds && $misses > 0} {incr round} {
    set misses [repair_round $round]
}
if {$round > 1} {
    set report [open $stages/eco/drc.rpt]
    report_figure router_violations [regexp -all {violation type} [read $report]]
    close $report
}
report_figure antenna_violations [check_antennas -report_file $stages/eco/antenna.rpt]
report_check_types -max_slew -max_capacitance -violators > $stages/eco/electrical.rpt
report_figure eco_misses_after $misses
report_corner_figures
save_stage eco
