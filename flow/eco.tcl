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

# Registers on port paths must take the clock within 0.5 ns of the mean arrival at the slow corner, since the port
# budgets count from that mean. In the narrowed revision the branch to the prior-data registers at the west edge runs
# through clkbuf_4 buffers with 0.06 pF of wire each and arrived 0.50 ns after the mean at sign-off. A register
# clock pin that arrives more than clock_late_aim after the mean (the flow's extraction reads such a branch about
# a quarter below sign-off's) has the buffers of the last clock_late_levels levels above it sized up one step.
set clock_late_aim 0.30
set clock_late_levels 4
proc late_clock_pins {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $pin $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "no clock arrival at the registers of clk"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set late {}
    dict for {pin arrival} $arrivals {
        if {$arrival - $mean > $::clock_late_aim} {
            lappend late $pin
        }
    }
    return $late
}

proc speed_late_clock_paths {} {
    set resized {}
    foreach pin [late_clock_pins] {
        set sink $pin
        for {set level 0} {$level < $::clock_late_levels} {incr level} {
            set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction == output"] 0]
            if {$driver eq ""} break
            set inst [get_cells -of_objects $driver]
            set name [get_full_name $inst]
            if {![regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} [get_property $inst ref_name] -> size]} break
            if {$size < 16 && $name ni $resized && ![[[ord::get_db_block] findInst $name] isDoNotTouch]} {
                replace_cell $inst sky130_fd_sc_hd__clkbuf_[expr {$size * 2}]
                lappend resized $name
            }
            set sink [get_pins $name/A]
        }
    }
    return [llength $resized]
}

# An SRAM output over its capacitance limit, whose first load the placer left far down a channel, gets a buffer in
# the row next to its pin: the macro cannot be resized, and repair does not cut a routed wire. The buffer is fixed
# there through legalization, which moves the cells it lands on, since that row is full beside the macros.
proc buffer_macro_outputs {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set text [sta::redirect_string_end]
    set buffers {}
    foreach {line name} [regexp -all -inline -line {^(\S+)/\S+\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        set pin [lindex $line 0]
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [file tail $pin]]
        set box [$iterm getBBox]
        set edge [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # The nearest row outside the macro edge that carries the pin, and spans the pin
        set row_found ""
        set best ""
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMin] > $x || [$rbox xMax] < $x} continue
            if {$y >= [$edge yMax] - [dbu 1]} {
                set gap [expr {[$rbox yMin] - [$edge yMax]}]
            } elseif {$y <= [$edge yMin] + [dbu 1]} {
                set gap [expr {[$edge yMin] - [$rbox yMax]}]
            } else {
                continue
            }
            if {$gap >= 0 && ($best eq "" || $gap < $best)} {
                set best $gap
                set row_found $row
            }
        }
        if {$row_found eq ""} continue
        set rbox [$row_found getBBox]
        set site [[$row_found getSite] getWidth]
        set x [expr {[$rbox xMin] + (($x - [$rbox xMin]) / $site) * $site}]

        set buffer [insert_buffer -buffer_cell $::macro_output_buffer -net [[$iterm getNet] getName] \
            -buffer_name sram_output -net_name sram_output_net]
        set placed [$block findInst [get_full_name $buffer]]
        $placed setOrient [$row_found getOrient]
        $placed setLocation $x [$rbox yMin]
        $placed setPlacementStatus FIRM
        lappend buffers $placed
    }
    return $buffers
}

# Each round repairs, places and routes again what it changed, until extraction finds no miss or for eco_rounds.
# Each round repairs, places and routes again what it changed, until extraction finds no miss or for eco_rounds.
proc repair_round {round} {
    set block [ord::get_db_block]

    # Cells and places before the repair, to find what it changed
    foreach inst [$block getInsts] {
        set place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    report_figure eco_round_${round}_clock_leaves_resized [upsize_clock_leaves]
    report_figure eco_round_${round}_late_clock_buffers_resized [speed_late_clock_paths]
    set macro_buffers [buffer_macro_outputs]
    report_figure eco_round_${round}_macro_outputs_buffered [llength $macro_buffers]
    repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
    repair_timing -hold -hold_margin $::hold_margin
    set_placement_padding -masters $::padded_cells -left 1 -right 1
    detailed_placement
    foreach buffer $macro_buffers {
        $buffer setPlacementStatus PLACED
    }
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
    set late_misses [llength [late_clock_pins]]
    report_figure eco_round_${round}_electrical_misses $misses
    report_figure eco_round_${round}_clock_pins_over $clock_misses
    report_figure eco_round_${round}_late_clock_pins $late_misses
    return [expr {$misses + $clock_misses + $late_misses}]
}

report_figure eco_clock_pins_over_before [llength [slow_clock_pins]]
report_figure eco_late_clock_pins_before [llength [late_clock_pins]]
set misses [expr {[electrical_misses] + [llength [slow_clock_pins]] + [llength [late_clock_pins]]}]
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
