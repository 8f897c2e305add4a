set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm [expr {[$inst findITerm Q] ne "NULL" ? "Q" : "X"}]] connect $net
    return $net
}

proc repeater_kind {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        return ""
    }
    if {[$cell is_buffer]} {
        return buffer
    }
    if {[$cell is_inverter]} {
        return inverter
    }
    return ""
}

# The loads behind a net's buffers and inverters, whatever their names. A load behind an odd number of inverters
# cannot simply take the net, so it stops the stitch.
proc loads_behind_repeaters {root net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
            if {$inverted} {
                error "[$inst getName] takes [$root getName] inverted"
            }
            lappend loads $iterm
            continue
        }
        set next ""
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set next [$output getNet]
            }
        }
        if {$next ne "" && $next ne "NULL"} {
            if {[llength [$next getBTerms]]} {
                error "[$root getName] reaches a port through [$inst getName]"
            }
            lappend loads {*}[loads_behind_repeaters $root $next [expr {$inverted ^ ($kind eq "inverter")}]]
        }
        lappend ::repeaters $inst $next
    }
    return $loads
}

# Takes out the buffers and inverter pairs that placement repair put on a net, and returns their number and the
# loads, which now sit on the net itself.
proc remove_repeaters {net} {
    set ::repeaters {}
    set loads [loads_behind_repeaters $net $net 0]
    foreach {inst next} $::repeaters {
        odb::dbInst_destroy $inst
        if {$next ne "" && $next ne "NULL"} {
            odb::dbNet_destroy $next
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    list [expr {[llength $::repeaters] / 2}] $loads
}

# The port whose clock reaches a net, through clock gates, buffers and inverters
proc clock_source {net} {
    if {[info exists ::clock_source_of($net)]} {
        return $::clock_source_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {$source ne "" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            error "clock net [$net getName] is driven by [$inst getName], which passes no clock"
        }
        set source [clock_source [$input getNet]]
    }
    if {$source eq ""} {
        error "clock net [$net getName] has no driver"
    }
    set ::clock_source_of($net) $source
    return $source
}

# SCAN FLOPS
# A unit is a flop, or a synchronizer's first stage followed by its second stage. The first stage then feeds only
# the second, and no chain can end on it.
set units {}
set scan_flops {}
set flops_of_clock [dict create clk 0 ring_clk 0]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lappend scan_flops $inst
    set name [$inst getName]
    set branch [[$inst findITerm CLK] getNet]
    set clock [clock_source $branch]
    if {![dict exists $flops_of_clock $clock]} {
        error "$name is clocked from $clock, which has no chain"
    }
    dict incr flops_of_clock $clock
    set clock_of($inst) $clock
    set branch_of($inst) $branch
    set in_pair($inst) 0
}
set first_stages 0
set stage_repeaters 0
foreach inst [synchronizer_first_stages] {
    if {![info exists clock_of($inst)]} continue
    incr stage_repeaters [lindex [remove_repeaters [[$inst findITerm Q] getNet]] 0]
    set seconds {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [info exists clock_of($load)]} {
            lappend seconds $load
        }
    }
    if {[llength $seconds] != 1 || $branch_of([lindex $seconds 0]) ne $branch_of($inst)} {
        error "synchronizer stage [$inst getName] does not feed one second stage on its own clock branch"
    }
    set second [lindex $seconds 0]
    lappend units [list $inst $second]
    set in_pair($inst) 1
    set in_pair($second) 1
    incr first_stages
}
foreach inst $scan_flops {
    if {!$in_pair($inst)} {
        lappend units [list $inst]
    }
}
report_figure scan_synchronizer_pairs $first_stages
report_figure scan_synchronizer_removed_repeaters $stage_repeaters

# CHAINS BY LOCATION
# Core flops are cut into chains of equal length, west to east, and the ring flops form the last chain.
set core_chains 16
set longest_chain 600
set core_units {}
set ring_units {}
foreach unit $units {
    set first [lindex $unit 0]
    lassign [centre $first] x y
    set unit_x($unit) $x
    set unit_y($unit) $y
    set unit_branch($unit) $branch_of($first)
    if {$clock_of($first) eq "clk"} {
        lappend core_units $unit
    } else {
        lappend ring_units $unit
    }
}
set core_flops [dict get $flops_of_clock clk]
set chain 0
set count 0
set members($chain) {}
proc west_first {a b} {
    expr {$::unit_x($a) != $::unit_x($b) ? $::unit_x($a) - $::unit_x($b) : $::unit_y($a) - $::unit_y($b)}
}
foreach unit [lsort -command west_first $core_units] {
    if {$count >= ($chain + 1) * $core_flops / double($core_chains) && $chain < $core_chains - 1} {
        incr chain
        set members($chain) {}
    }
    lappend members($chain) $unit
    incr count [llength $unit]
}
set members($core_chains) $ring_units

# Both revisions have the same chains, flop for flop, so that they have the same netlist. The base revision takes
# them from the narrowed one's placement as they stand.
if {[info exists ::env(SCAN_ORDER)]} {
    foreach unit $units {
        set unit_named([[lindex $unit 0] getName]) $unit
    }
    set stream [open $::env(SCAN_ORDER)]
    set chain -1
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^chain (\d+) } $line -> chain]} {
            set members($chain) {}
        } elseif {[regexp {^  (\S+)$} $line -> name] && [info exists unit_named($name)]} {
            lappend members($chain) $unit_named($name)
            unset unit_named($name)
        } elseif {[regexp {^  (\S+)$} $line -> name] && ![string match scan_lockup_* $name] &&
                  [$block findInst $name] eq "NULL"} {
            error "scan order names $name, which the netlist does not have"
        }
    }
    close $stream
    if {$chain != $core_chains || [array size unit_named]} {
        error "scan order from $::env(SCAN_ORDER) leaves [array size unit_named] units out"
    }
}

# Nearest neighbour from the scan input, finishing each clock branch before the next is entered, so that a chain
# crosses between branches as seldom as it can.
proc order_chain {units x y} {
    set order {}
    set branch ""
    while {[llength $units]} {
        set best_index 0
        set best_same -1
        set best_distance 0
        set index 0
        foreach unit $units {
            set same [expr {$::unit_branch($unit) eq $branch}]
            set distance [expr {abs($::unit_x($unit) - $x) + abs($::unit_y($unit) - $y)}]
            if {$same > $best_same || ($same == $best_same && $distance < $best_distance)} {
                set best_index $index
                set best_same $same
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best_index]
        set units [lreplace $units $best_index $best_index]
        lappend order $unit
        set x $::unit_x($unit)
        set y $::unit_y($unit)
        set branch $::unit_branch($unit)
    }
    return $order
}

# STITCHING
# Where a chain passes from one clock branch to another, a latch that is open while the launching clock is low
# holds the bit for half a cycle, so that skew between the branches cannot break hold in shift. The chain ends on
# a flop, so scan_out keeps the rising-edge port budget.
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set report_file [file join $stages place scan_chains.txt]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set lockups 0
set lengths {}
set wire 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set scan_in [port_net "scan_in\[$chain\]"]
    set bterm_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x [expr {([$bterm_box xMin] + [$bterm_box xMax]) / 2}]
    set y [expr {([$bterm_box yMin] + [$bterm_box yMax]) / 2}]
    set flops 0
    set elements {}
    set previous_net $scan_in
    set previous_branch ""
    set previous_flop ""
    set ordered [expr {[info exists ::env(SCAN_ORDER)] ? $members($chain) : [order_chain $members($chain) $x $y]}]
    foreach unit $ordered {
        if {$previous_branch ne "" && $unit_branch($unit) ne $previous_branch} {
            lassign [centre $previous_flop] lockup_x lockup_y
            set lockup [new_cell $lockup_cell scan_lockup_${chain}_$lockups $lockup_x $lockup_y]
            [$lockup findITerm D] connect $previous_net
            [$lockup findITerm GATE_N] connect $previous_branch
            set previous_net [output_net $lockup scan_lockup_${chain}_${lockups}_q]
            lappend elements [$lockup getName]
            incr lockups
        }
        foreach flop $unit {
            lassign [centre $flop] flop_x flop_y
            set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
            set x $flop_x
            set y $flop_y
            set scan_data [$flop findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous_net
            set previous_net [[$flop findITerm Q] getNet]
            lappend elements [$flop getName]
            set previous_flop $flop
            incr flops
        }
        set previous_branch $unit_branch($unit)
    }
    if {$flops == 0 || $flops > $longest_chain} {
        error "chain $chain has $flops flops"
    }

    # The synthesized netlist drives each scan output from a buffer on a tie cell; the buffer now takes the chain.
    set scan_out [port_net "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL"} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        set used [lmap iterm [$tie getITerms] {expr {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]}}]
        if {[tcl::mathop::+ {*}$used] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    lassign [centre $driver] driver_x driver_y
    set wire [expr {$wire + abs($driver_x - $x) + abs($driver_y - $y)}]

    set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
    puts $report "chain $chain clock $clock flops $flops elements [llength $elements]"
    foreach element $elements {
        puts $report "  $element"
    }
    lappend lengths $flops
}
close $report
report_figure scan_chain_flops $lengths
report_figure scan_lockup_latches $lockups
report_figure scan_wire_mm [format %.1f [expr {$wire / 1000.0 / [$block getDbUnitsPerMicron]}]]

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Its loads are cut across their longer spread into as few groups
# as one buffer each can drive, and the buffers are grouped the same way, level by level, up to the port.
set scan_enable_leaf_cell sky130_fd_sc_hd__buf_4
set scan_enable_leaf_fanout 24
set scan_enable_trunk_cell sky130_fd_sc_hd__buf_8
set scan_enable_trunk_fanout 12

proc split_groups {points limit} {
    set groups [expr {([llength $points] + $limit - 1) / $limit}]
    if {$groups <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
    set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_groups [lrange $sorted $cut end] $limit]
}

proc mean {values} {
    expr {round(double([tcl::mathop::+ {*}$values]) / [llength $values])}
}

set scan_enable [port_net scan_en]
lassign [remove_repeaters $scan_enable] removed leaves
report_figure scan_enable_removed_repeaters $removed
set loads {}
foreach iterm $leaves {
    lappend loads [list $iterm {*}[centre [$iterm getInst]]]
}
report_figure scan_enable_loads [llength $loads]
set level 0
set buffers 0
set limit $scan_enable_leaf_fanout
set master $scan_enable_leaf_cell
while {[llength $loads] > $scan_enable_trunk_fanout} {
    set drivers {}
    set index 0
    foreach group [split_groups $loads $limit] {
        set x [mean [lmap point $group {lindex $point 1}]]
        set y [mean [lmap point $group {lindex $point 2}]]
        set buffer [new_cell $master scan_en_buffer_${level}_$index $x $y]
        set net [output_net $buffer scan_en_${level}_$index]
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_enable
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr index
        incr buffers
    }
    set loads $drivers
    set limit $scan_enable_trunk_fanout
    set master $scan_enable_trunk_cell
    incr level
}
report_figure scan_enable_buffers "$buffers in $level levels"

global_connect
