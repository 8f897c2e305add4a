read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set out_dir $::env(IR_DIR)
file mkdir $out_dir

set nominal 1.80                ;# V, both rails measured against it
set feed_size 1.6               ;# um, width of the chip's met5 straps
set faults {}

proc fault {message} {
    lappend ::faults $message
    puts "IR FAIL $message"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# A section of a TOML file, from its [name] line to the next table
proc toml_section {text name} {
    if {![regexp -line -indices "^\\\[$name\\\]\\s*$" $text found]} {
        error "no \[$name\] table"
    }
    set body [string range $text [expr {[lindex $found 1] + 1}] end]
    if {[regexp -line -indices {^\[} $body next]} {
        set body [string range $body 0 [expr {[lindex $next 0] - 1}]]
    }
    return $body
}

# LIMITS
set limits [read_text $::env(IR_LIMITS)]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*(#.*)?$} [toml_section $limits limits] -> limit_pct]} {
    error "$::env(IR_LIMITS): no ir_drop_pct in \[limits\]"
}
if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}\s*(#.*)?$} [toml_section $limits power] -> entries]} {
    error "$::env(IR_LIMITS): no macro_mw in \[power\]"
}
foreach entry [split $entries ,] {
    if {![regexp {^\s*([A-Za-z0-9_]+)\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
        error "$::env(IR_LIMITS): cannot read '$entry' of macro_mw"
    }
    set macro_mw($master) $milliwatts
}

# VIA RESISTANCE
# The technology LEF has no cut resistance, so the kit's typical resistance per cut is set here. The platform's wire
# values are not read: their via3 and via4 are nine and sixty-five times below the kit's.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# FEED POINTS
# The file is written by the feed-point script in exactly this form, so any other line is an error.
set net_name ""
set line_number 0
foreach line [split [read_text $::env(IR_SOURCES)] \n] {
    incr line_number
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\[power\]\s*$} $line]} {
        continue
    } elseif {[regexp {^sources\.(\w+) = \[$} $line -> net_name]} {
        set sources($net_name) {}
    } elseif {$net_name ne "" && [regexp {^\s+\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\],$} $line -> layer x y]} {
        lappend sources($net_name) [list $layer $x $y]
    } elseif {$net_name ne "" && $line eq "\]"} {
        set net_name ""
    } else {
        error "$::env(IR_SOURCES), line $line_number: cannot read '$line'"
    }
}
if {$net_name ne ""} {
    error "$::env(IR_SOURCES): the list of $net_name is not closed"
}

# INSTANCE POWER
# Each cell draws its power in the sign-off workload run, which counts gated and stopped clocks. Each SRAM draws
# the specification's figure instead of its view's. No Liberty is read, so the analysis takes exactly these powers
# and adds none of its own.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set lines [split [string trimright [read_text $::env(IR_POWER)] \n] \n]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$::env(IR_POWER): unknown header '[lindex $lines 0]'"
}
set cell_watts 0.0
set powered [dict create]
set unknown {}
set changed {}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "$::env(IR_POWER): cannot read '$line'"
    }
    lassign $fields name master
    if {![dict exists $instances $name]} {
        lappend unknown $name
        continue
    }
    set inst [dict get $instances $name]
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed $name
    }
    dict set powered $name 1
    if {[[$inst getMaster] isBlock]} continue
    set watts [lindex $fields 5]
    set cell_watts [expr {$cell_watts + $watts}]
    if {$watts > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
}

set macro_watts 0.0
set unpowered {}
dict for {name inst} $instances {
    if {![dict exists $powered $name]} {
        lappend unpowered $name
    }
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![info exists macro_mw($master)]} {
        error "$::env(IR_LIMITS) gives no power for $master"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw($master) * 1e-3}]
    set macro_watts [expr {$macro_watts + $macro_mw($master) * 1e-3}]
}

# The power file must come from a sign-off run of this database.
foreach {names what} [list $unknown "of the power file are not in the database" \
                          $changed "have another cell in the database than in the power file" \
                          $unpowered "of the database have no power in the power file"] {
    if {[llength $names] > 0} {
        fault "[llength $names] instances $what, such as [join [lrange $names 0 2] {, }]"
    }
}
puts [format "IR power: cells %.2f mW from the workload, SRAMs %.2f mW" [expr {$cell_watts * 1e3}] [expr {$macro_watts * 1e3}]]

# ISLANDS
# Each supply is the block grid and one ring per SRAM, which the chip's met5 joins only at the feed points. The
# analysis asks for one connected net, so each ring moves onto a net of its own with its macro's supply pin and
# the block pins inside the macro. The feed points are held at a fixed voltage, so no current passes from one
# island to another and each is solved alone. The database is changed in memory only and never written.
set islands {}
set rails {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend rails [$net getName]
    }
}
foreach rail $rails {
    set net [$block findNet $rail]
    set_pdnsim_net_voltage -net $rail -voltage [expr {[$net getSigType] eq "POWER" ? $nominal : 0.0}]
    lappend islands [list $rail $rail grid $cell_watts]
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set ring [odb::dbNet_create $block "${rail}_ring[incr count]"]
        $ring setSpecial
        $ring setSigType [$net getSigType]
        $iterm disconnect
        $iterm connect $ring
        set ring_term [odb::dbBTerm_create $ring [$ring getName]]
        $ring_term setSigType [$net getSigType]
        $ring_term setIoType INOUT
        set outline [$inst getBBox]
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set inside 1
                foreach box [$bpin getBoxes] {
                    if {[$box xMin] < [$outline xMin] || [$box xMax] > [$outline xMax]
                        || [$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} {
                        set inside 0
                    }
                }
                if {!$inside} continue
                set ring_pin [odb::dbBPin_create $ring_term]
                foreach box [$bpin getBoxes] {
                    odb::dbBox_create $ring_pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
                $ring_pin setPlacementStatus FIRM
                odb::dbBPin_destroy $bpin
            }
        }
        set_pdnsim_net_voltage -net [$ring getName] -voltage [expr {[$net getSigType] eq "POWER" ? $nominal : 0.0}]
        lappend islands [list $rail [$ring getName] [string map {\\ {}} [$inst getName]] \
            [expr {$macro_mw([[$inst getMaster] getName]) * 1e-3}]]
    }
}

# Shapes of an island, as {layer xmin ymin xmax ymax}: its wires and block pins, which are all that the chip's
# met5 can land on
proc island_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# FEED POINTS ON SHAPES
foreach rail $rails {
    if {![info exists sources($rail)] || [llength $sources($rail)] == 0} {
        fault "$rail has no feed point in $::env(IR_SOURCES)"
        set sources($rail) {}
    }
}
foreach net_name [array names sources] {
    if {$net_name ni $rails} {
        fault "$net_name of $::env(IR_SOURCES) is not a supply net of the database"
    }
}
foreach island $islands {
    lassign $island rail name
    set feeds($name) {}
    set shapes($name) [island_shapes [$block findNet $name]]
}
foreach rail $rails {
    foreach point $sources($rail) {
        lassign $point layer x y
        set px [expr {round($x * $units)}]
        set py [expr {round($y * $units)}]
        set hosts {}
        foreach island $islands {
            lassign $island island_rail name
            if {$island_rail ne $rail} continue
            foreach shape $shapes($name) {
                lassign $shape shape_layer x1 y1 x2 y2
                if {$shape_layer eq $layer && $x1 <= $px && $px <= $x2 && $y1 <= $py && $py <= $y2} {
                    lappend hosts $name
                    break
                }
            }
        }
        if {[llength $hosts] == 0} {
            fault "$rail: the feed point \[$layer, $x, $y\] lies on no shape of the net"
        } elseif {[llength $hosts] > 1} {
            fault "$rail: the feed point \[$layer, $x, $y\] lies on $hosts, which should be apart"
        } else {
            lappend feeds($hosts) [list $x $y]
        }
    }
}
foreach island $islands {
    lassign $island rail name label
    if {[llength $feeds($name)] == 0} {
        fault "$rail: the island $label has no feed point"
    }
}

# ANALYSIS
foreach rail $rails {
    set solved($rail) 0
}
foreach island $islands {
    lassign $island rail name label watts
    if {[llength $feeds($name)] == 0} continue
    set volts [expr {[[$block findNet $name] getSigType] eq "POWER" ? $nominal : 0.0}]
    set channel [open $out_dir/$name.vsrc w]
    foreach point $feeds($name) {
        puts $channel "[lindex $point 0],[lindex $point 1],$feed_size,$volts"
    }
    close $channel
    if {[catch {analyze_power_grid -net $name -vsrc $out_dir/$name.vsrc -voltage_file $out_dir/$name.voltage.csv} message]} {
        fault "$rail: the analysis of the island $label stopped: $message"
        continue
    }

    # Worst pin of the island, from the voltage file
    set lines [split [string trimright [read_text $out_dir/$name.voltage.csv] \n] \n]
    if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage" || [llength $lines] < 2} {
        fault "$rail: the voltage file of the island $label has no pins or an unknown header"
        continue
    }
    set worst ""
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]]
            || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
            fault "$rail: cannot read '$line' of the voltage file of the island $label"
            set worst ""
            break
        }
        set drop [expr {$volts > 0 ? $volts - [lindex $fields 5] : [lindex $fields 5]}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop {*}$fields]
        }
    }
    if {$worst eq ""} continue
    lassign $worst drop instance terminal layer x y
    puts [format "IR island %s %s: %.2f mW, %d feed points, worst %.3f mV at %s/%s (%.2f, %.2f)" \
        $rail $label [expr {$watts * 1e3}] [llength $feeds($name)] [expr {$drop * 1e3}] $instance $terminal $x $y]
    incr solved($rail)
    if {![info exists rail_worst($rail)] || $drop > [lindex $rail_worst($rail) 0]} {
        set rail_worst($rail) [list $drop $label $instance $terminal $x $y]
    }
}

# VERDICT
# A rail passes only when its feed points are sound, every one of its islands was solved and none is over the
# limit.
foreach rail $rails {
    set count 0
    foreach island $islands {
        if {[lindex $island 0] eq $rail} {
            incr count
        }
    }
    if {![info exists rail_worst($rail)]} {
        fault "$rail: none of its $count islands was solved"
        continue
    }
    lassign $rail_worst($rail) drop label instance terminal x y
    set percent [expr {100.0 * $drop / $nominal}]
    set rail_faults [llength [lsearch -all -glob $faults "$rail: *"]]
    if {$solved($rail) < $count} {
        set verdict "FAIL, $solved($rail) of $count islands solved"
    } elseif {$rail_faults > 0} {
        set verdict "FAIL, faults in its feed points"
    } elseif {$percent > $limit_pct} {
        set verdict "FAIL, over the limit"
    } else {
        set verdict pass
    }
    puts [format "IR rail %s: worst %.3f mV, %.3f%% of %.2f V (limit %g%%), at %s/%s (%.2f, %.2f) on the %s island: %s" \
        $rail [expr {$drop * 1e3}] $percent $nominal $limit_pct $instance $terminal $x $y $label $verdict]
    if {$verdict ne "pass"} {
        lappend faults "$rail $verdict"
    }
}
if {[llength $faults] > 0} {
    error "IR check failed, faults: [llength $faults]"
}
