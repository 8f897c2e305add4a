source flow/setup.tcl
read_views
read_db $stages/place/mce.odb
set block [ord::get_db_block]
set mode $::env(MODE)
set failures 0
proc fail {what} {
    puts "FLOW failed $what"
    incr ::failures
}

# CONSTRAINTS
# A query in the constraints that finds nothing is a failure, not a warning.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query found_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [found_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fail "$::mode: QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename found_$query $query
}

# Port 1 of the row macros is tied off with its clock low, so unclocked pins are reported, not failed.
check_setup -verbose -no_clock > $stages/place/check_${mode}_no_clock.rpt
foreach check {no_input_delay no_output_delay unconstrained_endpoints loops generated_clocks} {
    set report $stages/place/check_${mode}_$check.rpt
    check_setup -verbose -$check > $report
    if {[file size $report] > 0} {
        fail "$mode: check_setup -$check, see $report"
    }
}

# MACROS
# Each macro is fixed inside the core, on the manufacturing grid, and clear of every other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set next [$other getBBox]
        set width [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
        set height [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
        if {$other ne $inst && $width > 0 && $height > 0} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}

# SUPPLIES
# Every supply pin is on a supply net of its kind, and each supply net has block pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
set supplies [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]}}]
foreach net $supplies {
    if {[llength [$net getBTerms]] == 0} {
        fail "supply net [$net getName] has no block pin"
    }
}

# The SRAM rings are sealed below met5, so each must carry block pins on all of its met4 stripes, for the chip's
# straps to land on. The block grid alone must then reach every other cell.
set met4 [[ord::get_db_tech] findLayer met4]
foreach inst $macros {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set pins [concat {*}[lmap bterm [[$iterm getNet] getBTerms] {$bterm getBPins}]]
        set boxes [concat {*}[lmap pin $pins {lmap box [$pin getBoxes] {
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $met4} continue
                set shape [$box getBox]
                $transform apply $shape
                if {[list $met4 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ni $boxes} {
                    fail "[$inst getName]/[[$iterm getMTerm] getName] has a met4 ring stripe without a block pin"
                }
            }
        }
        $iterm disconnect
    }
    set box [$inst getBBox]
    foreach net $supplies {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set shape [$pin getBBox]
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                    [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    odb::dbBPin_destroy $pin
                }
            }
        }
    }
}
foreach net $supplies {
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "check_power_grid [$net getName]: $message"
    }
}

# Every failure is listed before the run ends in an error.
report_figure check_failures_$mode $failures
if {$failures} {
    error "$failures checks failed"
}
