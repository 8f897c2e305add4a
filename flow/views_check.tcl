set step $::env(VIEW_CHECK)
set handoff $::env(HANDOFF)
set results $::env(VIEWS_CHECK)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set ports_file $results/ports.txt
set failures 0

proc fail {what} {
    puts "VIEWS failed $what"
    incr ::failures
}

proc finish {} {
    puts "VIEWS [string trim "$::step $::corner"]: $::failures failures"
    exit [expr {$::failures > 0}]
}

proc need {file} {
    if {![file exists $file] || [file size $file] == 0} {
        fail "missing view $file"
        finish
    }
    return $file
}

# Reads a view. Any warning or error that the read prints fails the check: the timer only warns of a name in a
# netlist, SPEF or SDC that it cannot find.
proc read_view {args} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    set faults [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR}]
    foreach fault [lrange $faults 0 4] {
        fail "[lindex $args 0]: $fault"
    }
    if {[llength $faults] > 5} {
        fail "[lindex $args 0]: [expr {[llength $faults] - 5}] more warnings"
    }
    if {$status} {
        fail "[lindex $args 0]: $message"
        finish
    }
}

# The ports of the final layout, as the layout step wrote them: {name direction} with INPUT, OUTPUT or INOUT.
proc reference_ports {} {
    set ports {}
    set stream [open [need $::ports_file]]
    foreach line [split [string trim [read $stream]] \n] {
        lappend ports [split $line " "]
    }
    close $stream
    return $ports
}

# Cells and SRAMs at the corner under check, with the LEF that the database needs for linking.
proc read_cell_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(CORNER_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

# A macro's shape in die coordinates, for the orientations that rows of macros take
proc placed_box {outline orient box} {
    set x [$outline xMin]
    set y [$outline yMin]
    set width [$outline getDX]
    set height [$outline getDY]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    if {$orient in {MY R180}} {
        lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
    }
    if {$orient in {MX R180}} {
        lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
    }
    list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
}

proc timer_direction {direction} {
    string map {INPUT input OUTPUT output INOUT bidirect} $direction
}

proc leaf_cells_without_library {} {
    set missing {}
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical]} continue
        if {[get_property $inst liberty_cell] in {"" NULL}} {
            lappend missing [get_full_name $inst]
        }
    }
    return $missing
}

# PORT CONSTRAINTS
# The same boundary for the model and for the netlist: each port on its own clock with no outside delay, 0.1 ns
# slew into every input, 10 fF on every output, functional mode and 5% derates. Ring ports and chain 16 are on
# ring_clk. The reset inputs keep their setup check only, as the block's constraints have it.
set unclocked_ports {clk ring_clk scan_en test_mode}
proc port_constraints {} {
    create_clock -name clk -period 13.333 [get_ports clk]
    create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_input_transition 0.1 [all_inputs]
    set_load 0.010 [all_outputs]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $::unclocked_ports} continue
        set clock [expr {[string match ring_* $name] || $name in {{scan_in[16]} {scan_out[16]}} ? "ring_clk" : "clk"}]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0.0 -clock $clock $port
        } else {
            set_output_delay 0.0 -clock $clock $port
        }
    }
    # The timer reads an exception's own command as a list to find its line, so the ports go in a variable.
    set resets [get_ports {rst_n ring_rst_n}]
    set_false_path -hold -from $resets
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
}

# Worst setup and hold slack through each clocked port, in ns; empty where no path is timed.
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $::unclocked_ports} continue
        set row {}
        foreach property {slack_max slack_min} {
            set value [get_property $port $property]
            lappend row [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
        }
        dict set slacks $name [list [get_property $port direction] {*}$row]
    }
    return $slacks
}

# The largest difference between two sets of port slacks, and the port where it is.
proc largest_difference {first second} {
    set largest 0.0
    set where -
    dict for {name entry} $first {
        foreach column {1 2} {
            set one [lindex $entry $column]
            set other [lindex [dict get $second $name] $column]
            if {$one ne "" && $other ne "" && abs($one - $other) > $largest} {
                set largest [expr {abs($one - $other)}]
                set where $name
            }
        }
    }
    list $largest $where
}

# FINAL LAYOUT
proc check_layout {} {
    global handoff ports_file
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $::env(STAGES)/final/mce.def
    set block [ord::get_db_block]
    set signals {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend signals [list [$bterm getName] [$bterm getIoType]]
        }
    }
    set stream [open $ports_file w]
    foreach port [lsort -index 0 $signals] {
        puts $stream [join $port " "]
    }
    close $stream
    puts "VIEWS layout: [llength $signals] signal ports, [llength [$block getBTerms]] ports in all"

    # ABSTRACT
    read_view read_lef [need $handoff/mce.lef]
    set master [[ord::get_db] findMaster mce]
    if {$master eq "NULL"} {
        fail "the abstract holds no macro mce"
        finish
    }
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail "abstract size [$master getWidth] x [$master getHeight] differs from the die"
    }
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        fail "abstract has [llength [$master getMTerms]] pins, the layout [llength [$block getBTerms]]"
    }

    # Every port of the layout is a pin of the abstract, of the same direction and use, and holds every shape
    # of the port.
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            fail "abstract lacks pin $name"
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
            fail "pin $name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the layout"
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
            }
        }
        set missing 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {![dict exists $shapes $shape]} {
                    incr missing
                }
            }
        }
        if {$missing} {
            fail "pin $name lacks $missing of its layout shapes in the abstract"
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            set supply_shapes($name) $shapes
        }
    }

    # The SRAM rings' met4 stripes are supply pins of the abstract, beside the block's own straps.
    foreach net {VDD VSS} {
        set stripes($net) 0
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            fail "[$inst getName] is turned ($orient)"
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                continue
            }
            set net [[$iterm getNet] getName]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "met4"} continue
                    set shape [placed_box $outline $orient $box]
                    if {[info exists supply_shapes($net)] && [dict exists $supply_shapes($net) [list met4 {*}$shape]]} {
                        incr stripes($net)
                    } else {
                        fail "ring stripe of [$inst getName]/[[$iterm getMTerm] getName] is no $net pin of the abstract"
                    }
                }
            }
        }
    }
    foreach net {VDD VSS} {
        set total [expr {[info exists supply_shapes($net)] ? [dict size $supply_shapes($net)] : 0}]
        puts "VIEWS abstract $net: $total met4 shapes, $stripes($net) of them SRAM ring stripes"
        if {$stripes($net) == 0} {
            fail "abstract $net holds no SRAM ring stripe"
        }
    }

    # Met1 to met4 are closed over the whole die.
    set closed {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$obstruction getDX] == [$die dx] && [$obstruction getDY] == [$die dy]} {
            lappend closed [$layer getName]
        }
    }
    foreach layer {met1 met2 met3 met4} {
        if {$layer ni $closed} {
            fail "abstract does not close $layer"
        }
    }
    puts "VIEWS abstract: [llength [$master getMTerms]] pins, obstructions over the die on [lsort $closed]"

    # PIN LIST
    set stream [open [need $handoff/mce_pins.csv]]
    set fields {}
    foreach line [split [read $stream] \n] {
        foreach field [split $line ,] {
            dict set fields [string trim $field { "}] 1
        }
    }
    close $stream
    foreach port $signals {
        if {![dict exists $fields [lindex $port 0]]} {
            fail "pin list lacks [lindex $port 0]"
        }
    }
}

# TIMING MODEL AND ABSTRACT IN A TOP
proc check_model {} {
    global handoff results corner
    read_lef $::env(TECH_LEF)
    read_view read_lef [need $handoff/mce.lef]
    read_view read_liberty [need $handoff/mce_$corner.lib]
    set ports [reference_ports]

    # Each bus is declared whole, from the widest index of its bits.
    set widths {}
    foreach port $ports {
        lassign $port name direction
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            set width [expr {[dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $index) : $index}]
            dict set widths $base [list $direction $width]
        } else {
            dict set widths $name [list $direction ""]
        }
    }
    set declarations {}
    set connections {}
    dict for {name entry} $widths {
        lassign $entry direction width
        set range [expr {$width eq "" ? "" : "\[$width:0\] "}]
        lappend declarations "    [string tolower $direction] $range$name;"
        lappend connections "        .$name\($name\)"
    }
    set top $results/mce_top.v
    set stream [open $top w]
    puts $stream "module mce_top ([join [dict keys $widths] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "    mce u_mce (\n[join $connections ,\n]\n    );"
    puts $stream "endmodule"
    close $stream
    read_view read_verilog $top
    read_view link_design mce_top

    if {[get_property [get_cells u_mce] ref_name] ne "mce" || [leaf_cells_without_library] ne ""} {
        fail "u_mce is not linked to the model"
    }
    set pins [get_pins u_mce/*]
    if {[llength $pins] != [llength $ports]} {
        fail "the model has [llength $pins] pins, the layout [llength $ports] signal ports"
    }
    foreach port $ports {
        lassign $port name direction
        set pin [get_pins -quiet u_mce/$name]
        if {$pin eq ""} {
            fail "model lacks pin $name"
        } elseif {[get_property $pin direction] ne [timer_direction $direction]} {
            fail "model pin $name is [get_property $pin direction], the layout's [string tolower $direction]"
        }
    }
    set inst [[ord::get_db_block] findInst u_mce]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mce"} {
        fail "u_mce has no abstract in the database"
    }
    puts "VIEWS model $corner: [llength $pins] pins linked, abstract and Liberty"

    port_constraints
    set stream [open $results/model_$corner.slack w]
    puts $stream [port_slacks]
    close $stream
}

# NETLIST AND SPEF AT ONE CORNER
proc check_netlist {} {
    global handoff results corner
    read_cell_views
    read_view read_verilog [need $handoff/mce.v]
    read_view link_design mce
    set missing [leaf_cells_without_library]
    if {[llength $missing]} {
        fail "[llength $missing] instances have no library cell, such as [lindex $missing 0]"
    }
    foreach port [reference_ports] {
        lassign $port name direction
        set found [get_ports -quiet $name]
        if {$found eq ""} {
            fail "netlist lacks port $name"
        } elseif {[get_property $found direction] ne [timer_direction $direction]} {
            fail "netlist port $name is [get_property $found direction], the layout's [string tolower $direction]"
        }
    }
    if {[llength [get_ports *]] != [llength [reference_ports]]} {
        fail "netlist has [llength [get_ports *]] ports, the layout [llength [reference_ports]] signal ports"
    }
    puts "VIEWS netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

    read_view read_spef [need $handoff/mce_$corner.spef]
    # Outputs that drive no load, such as unused carry, tie and SRAM outputs, have no wire to annotate.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
        fail "parasitic annotation report not understood"
    }
    set unannotated 0
    foreach line [lrange [split $report \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "unannotated driver $name not found"
            continue
        }
        set net [$pin net]
        if {$net ne "NULL" && $net ne "" &&
            [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr unannotated
        }
    }
    puts "VIEWS spef $corner: $listed unannotated drivers, $unannotated of them with loads"
    if {$unannotated > 0} {
        fail "$unannotated connected drivers without parasitics in mce_$corner.spef"
    }

    # The SRAMs take 10% as in the block's constraints. No port path should pass through one, so their
    # typical-only views should not move the model.
    port_constraints
    set_timing_derate -early -cell_delay 0.95 [get_lib_cells */sky130_sram_*]
    set_timing_derate -late -cell_delay 1.05 [get_lib_cells */sky130_sram_*]
    set plain_slacks [port_slacks]
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
    set block_slacks [port_slacks]
    lassign [largest_difference $block_slacks $plain_slacks] largest where
    puts "VIEWS sram derate $corner: port slack moves by at most [format %.3f $largest] ns ($where)"

    # COMPARISON
    # Slack through each port, model in a top against the netlist with its SPEF, under the same boundary.
    set stream [open [need $results/model_$corner.slack]]
    set model_slacks [read $stream]
    close $stream
    set categories {
        input 1 "input setup"
        input 2 "input hold"
        output 1 "clock to output, late"
        output 2 "clock to output, early"
    }
    set rows {}
    foreach {direction column label} $categories {
        set worst_block ""
        set worst_model ""
        set worst_port -
        set largest 0.0
        set where -
        set compared 0
        dict for {name entry} $block_slacks {
            if {[lindex $entry 0] ne $direction} continue
            set block_value [lindex $entry $column]
            set model_value [expr {[dict exists $model_slacks $name] ? [lindex [dict get $model_slacks $name] $column] : ""}]
            if {$block_value eq "" && $model_value eq ""} continue
            if {$block_value eq "" || $model_value eq ""} {
                fail "$label at $name is timed in only one of model ('$model_value') and netlist ('$block_value')"
                continue
            }
            incr compared
            if {$worst_block eq "" || $block_value < $worst_block} {
                set worst_block $block_value
                set worst_port $name
            }
            set worst_model [expr {$worst_model eq "" ? $model_value : min($worst_model, $model_value)}]
            if {abs($model_value - $block_value) > $largest} {
                set largest [expr {abs($model_value - $block_value)}]
                set where $name
            }
        }
        if {$compared == 0} {
            fail "no port compared for $label"
            continue
        }
        set row [format "%-6s  %-22s  %5d  %8.3f  %8.3f  %-15s  %6.3f  %s" \
            $corner $label $compared $worst_block $worst_model $worst_port $largest $where]
        puts "VIEWS compare $row"
        lappend rows $row
    }
    set stream [open $results/compare_$corner.txt w]
    puts $stream [join $rows \n]
    close $stream
}

# NETLIST WITH SUPPLY PINS
proc check_supply {} {
    global handoff
    read_cell_views
    read_view read_verilog [need $handoff/mce_pg.v]
    read_view link_design mce
    set missing [leaf_cells_without_library]
    if {[llength $missing]} {
        fail "[llength $missing] instances have no library cell, such as [lindex $missing 0]"
    }
    foreach supply {VDD VSS} {
        if {[get_nets -quiet $supply] eq ""} {
            fail "supply netlist has no net $supply"
        }
    }
    puts "VIEWS supply netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports"
}

# CONSTRAINTS OF ONE MODE ON THE NETLIST
proc check_sdc {} {
    global handoff corner
    read_cell_views
    read_view read_verilog [need $handoff/mce.v]
    read_view link_design mce
    read_view read_spef [need $handoff/mce_$corner.spef]
    set ::clock_tree_built 1
    read_view read_sdc [need $handoff/sdc/$::env(MODE).sdc]
    puts "VIEWS sdc $::env(MODE) $corner: [llength [all_clocks]] clocks, setup slack\
        [format %.3f [sta::worst_slack -max]], hold slack [format %.3f [sta::worst_slack -min]]"
}

# STEPS
if {[info procs check_$step] eq ""} {
    fail "unknown step $step"
} else {
    check_$step
}
finish
