source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corner_stage final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco [file tail $::env(ECO_STAGE)]
file mkdir $stages/$eco/final
source flow/contacts.tcl
add_cell_contacts
source $::env(ECO_PLAN)

# A metal-only change: the patch, mapped onto spare masters, is carried by unused spare cells. No cell is added,
# removed, moved or resized; only connections change, and the nets they touch are routed again.

# LOOKUP
proc layout_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "no net $name in the layout"
}

proc layout_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name in the layout"
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# SPARE INVENTORY
# A spare is unused while none of its outputs has a net.
proc unused_spares {} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match *__conb_* $master] || [string match *__diode_* $master]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            dict lappend free $master $inst
        }
    }
    return $free
}
set free [unused_spares]
foreach master [lsort [dict keys $free]] {
    report_figure eco_spares_unused_before_[regsub {^sky130_fd_sc_hd__} $master {}] [llength [dict get $free $master]]
}

# PLACES TO AIM AT
# Fixed points are the drivers of the layout nets that the patch reads and the registers whose pins it drives.
# Each gate and new register then sits at the mean of everything that it connects to, found by repeated averaging.
set fixed {}
dict for {patch_net source} $eco_inputs {
    lassign $source kind name
    if {$kind eq "net"} {
        set driver [net_driver [layout_net $name]]
        if {$driver ne "NULL"} {
            dict set fixed $patch_net [inst_point $driver]
        }
    }
}
dict for {patch_net target} $eco_targets {
    lassign $target register pin new
    if {!$new} {
        dict set fixed $patch_net [inst_point [layout_inst $register]]
    }
}
set movable {}
foreach gate $eco_gates {
    lassign $gate name master pins
    dict set movable gate:$name [dict values $pins]
}
dict for {register body} $eco_registers {
    set nets {}
    dict for {patch_net target} $eco_targets {
        if {[lindex $target 0] eq $register} {
            lappend nets $patch_net
        }
    }
    dict for {patch_net source} $eco_inputs {
        if {[lindex $source 0] eq "register" && [lindex $source 1] eq $register} {
            lappend nets $patch_net
        }
    }
    dict set movable register:$register $nets
}
set points [lmap point [dict values $fixed] {set point}]
set start_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
set place {}
foreach item [dict keys $movable] {
    dict set place $item [list $start_x $start_y]
}
for {set round 0} {$round < 50} {incr round} {
    # where each patch net is: a fixed point, or the mean of the movable items on it
    set net_points {}
    dict for {item nets} $movable {
        foreach net $nets {
            dict lappend net_points $net [dict get $place $item]
        }
    }
    dict for {net point} $fixed {
        dict set net_points $net [list $point $point $point $point]
    }
    dict for {item nets} $movable {
        set xs {}
        set ys {}
        foreach net $nets {
            foreach point [dict get $net_points $net] {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        dict set place $item [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}

# SPARE CHOICE
# Gates joined by nets of the patch alone form a group, and every gate of a group takes the unused spare of its
# master nearest to one aim point, so a group fills the nearest clusters instead of spreading over them. A group
# that drives a pin of an existing register aims at that register, since the old logic ends there and its path may
# be long already; other groups aim at the mean of their gates' places. The scarcest masters choose first.
proc nearest_spare {master point} {
    global free
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "no unused spare $master is left"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master] {
        set gap [distance $point [inst_point $inst]]
        if {$best eq "" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return $best
}

set group_of {}
foreach gate $eco_gates {
    lassign $gate name master pins
    dict set group_of $name $name
}
proc group_root {name} {
    global group_of
    while {[dict get $group_of $name] ne $name} {
        set name [dict get $group_of $name]
    }
    return $name
}
set net_gates {}
foreach gate $eco_gates {
    lassign $gate name master pins
    foreach net [dict values $pins] {
        if {![dict exists $eco_inputs $net] && ![dict exists $eco_targets $net]} {
            dict lappend net_gates $net $name
        }
    }
}
dict for {net names} $net_gates {
    foreach name [lrange $names 1 end] {
        dict set group_of [group_root $name] [group_root [lindex $names 0]]
    }
}
set group_aim {}
set group_aim_register {}
set group_points {}
foreach gate $eco_gates {
    lassign $gate name master pins
    dict lappend group_points [group_root $name] [dict get $place gate:$name]
    dict for {pin net} $pins {
        if {[dict exists $eco_targets $net] && ![lindex [dict get $eco_targets $net] 2]} {
            dict set group_aim [group_root $name] [dict get $fixed $net]
            dict set group_aim_register [group_root $name] 1
        }
    }
}
dict for {root points} $group_points {
    if {![dict exists $group_aim $root]} {
        dict set group_aim $root [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
}
report_figure eco_gate_groups [dict size $group_aim]

# Groups that drive an existing register choose first, then the smaller ones. A group takes one cluster whole
# where the nearest cluster that still holds all its masters stands within group_reach of its aim, and otherwise
# each gate takes the nearest spare of its master.
set group_reach [dbu 150]
set groups {}
dict for {root aim} $group_aim {
    set members {}
    foreach gate $eco_gates {
        lassign $gate name master pins
        if {[group_root $name] eq $root} {
            lappend members [list $name $master]
        }
    }
    set first [expr {[dict exists $group_aim_register $root] ? 0 : 1}]
    lappend groups [list $first [llength $members] $root $members]
}
proc cluster_of {inst} {
    regsub {^(spare_\d+)_.*$} [$inst getName] {\1}
}
set chosen {}
foreach group [lsort -integer -index 1 [lsort -integer -index 0 $groups]] {
    lassign $group first size root members
    set aim [dict get $group_aim $root]
    set needs {}
    foreach member $members {
        dict incr needs [lindex $member 1]
    }
    set clusters {}
    dict for {master insts} $free {
        foreach inst $insts {
            dict lappend clusters [cluster_of $inst] $inst
        }
    }
    set best ""
    set best_distance 0
    dict for {cluster insts} $clusters {
        set have {}
        foreach inst $insts {
            dict incr have [[$inst getMaster] getName]
        }
        set enough 1
        dict for {master count} $needs {
            if {![dict exists $have $master] || [dict get $have $master] < $count} {
                set enough 0
            }
        }
        if {!$enough} continue
        set gap [distance $aim [inst_point [lindex $insts 0]]]
        if {$best eq "" || $gap < $best_distance} {
            set best $cluster
            set best_distance $gap
        }
    }
    foreach member $members {
        lassign $member name master
        if {$best ne "" && $best_distance <= $group_reach} {
            foreach inst [dict get $free $master] {
                if {[cluster_of $inst] eq $best} break
            }
            dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
        } else {
            set inst [nearest_spare $master $aim]
        }
        dict set chosen gate:$name $inst
    }
    report_figure eco_group "$root [llength $members] gates [expr {$best ne "" && $best_distance <= $group_reach ? "in $best" : "spread"}]"
}

# A new register takes the spare flop nearest to the gates that drive and read it.
dict for {register body} $eco_registers {
    set points {}
    foreach net [dict get $movable register:$register] {
        foreach gate $eco_gates {
            lassign $gate name master pins
            if {$net in [dict values $pins]} {
                lappend points [inst_point [dict get $chosen gate:$name]]
            }
        }
    }
    set aim [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    dict set chosen register:$register [nearest_spare sky130_fd_sc_hd__sdfrtp_1 $aim]
}

# NETS OF THE PATCH
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
    }
}
set patch_nets {}
dict for {patch_net source} $eco_inputs {
    lassign $source kind name
    if {$kind eq "net"} {
        dict set patch_nets $patch_net [layout_net $name]
    }
}
dict for {register body} $eco_registers {
    set net [odb::dbNet_create $block eco_[regsub {\$.*$} $register {}]]
    dict set patch_nets register:$register $net
    dict for {patch_net source} $eco_inputs {
        if {[lindex $source 0] eq "register" && [lindex $source 1] eq $register} {
            dict set patch_nets $patch_net $net
        }
    }
}
proc patch_net {name} {
    global patch_nets block
    if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [odb::dbNet_create $block eco_[string trim $name _]]
    }
    return [dict get $patch_nets $name]
}

# A spare pin leaves the cluster's tie net before it takes its patch net.
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $held
}

# No step may add a cell: every master is dont_use while the patch is routed, antenna violations are cured with
# metal bridges alone, and the cells are compared with their state before the edit at the end.
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set_dont_use [get_lib_cells *]

global_route -start_incremental
foreach gate $eco_gates {
    lassign $gate name master pins
    set inst [dict get $chosen gate:$name]
    dict for {pin net} $pins {
        connect_pin $inst $pin [patch_net $net]
    }
}
dict for {patch_net target} $eco_targets {
    lassign $target register pin new
    if {$new} {
        connect_pin [dict get $chosen register:$register] D [patch_net $patch_net]
    } else {
        connect_pin [layout_inst $register] $pin [patch_net $patch_net]
    }
}

# NEW REGISTERS
# Each takes its clock from the nearest ungated leaf of clk and its reset from the nearest buffer of the
# synchronized core reset, never from the reset port. Scan inputs stay tied, so the new flops are not in a chain.
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ni $nets} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $nets
}

proc register_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc nearest_net {nets point} {
    set best ""
    set best_distance 0
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set gap [distance $point [inst_point $driver]]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return [list $best $best_distance]
}

set clock_leaves {}
foreach net [buffer_tree [[$block findBTerm clk] getNet]] {
    if {[register_loads $net] > 0} {
        lappend clock_leaves $net
    }
}
if {[llength $clock_leaves] == 0} {
    error "no ungated leaf of clk drives a register"
}
dict for {register body} $eco_registers {
    lassign $body type pins
    set inst [dict get $chosen register:$register]
    set point [inst_point $inst]
    dict for {pin source} $pins {
        lassign $source kind name
        if {$pin eq "CLK"} {
            if {$kind ne "port" || $name ne "clk"} {
                error "$register is clocked from $name, not from clk"
            }
            lassign [nearest_net $clock_leaves $point] net gap
        } elseif {$pin eq "RESET_B"} {
            if {$kind ne "net"} {
                error "$register takes its reset from $kind $name, not from the synchronized core reset"
            }
            lassign [nearest_net [buffer_tree [layout_net $name]] $point] net gap
        } else {
            error "$register has pin $pin, which the new registers do not drive"
        }
        connect_pin $inst $pin $net
        report_figure eco_register_${pin}_net "[$inst getName] [$net getName] [format %.1f [microns $gap]]"
    }
    connect_pin $inst Q [dict get $patch_nets register:$register]
    report_figure eco_register [list $register [$inst getName] [lmap value $point {format %.1f [microns $value]}]]
}

# TAPS
# A layout net that the patch reads farther than tap_span from the net's driver gets the nearest unused buf_4 of the
# spares as a tap, if that buffer stands within half that reach of the driver: the buffer's input joins the net and
# its output feeds the spare pins, so that the old driver does not carry the new wires (a flop of the input unit
# read over 500 um went to 1.93 ns of slew without one).
set tap_span [dbu 150]
set taps 0
dict for {patch_net source} $eco_inputs {
    lassign $source kind name
    if {$kind ne "net"} continue
    set net [layout_net $name]
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set origin [inst_point $driver]
    set loads {}
    set reach 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] && [$iterm isInputSignal]} {
            lappend loads $iterm
            set reach [expr {max($reach, [distance $origin [inst_point $inst]])}]
        }
    }
    if {$reach <= $tap_span} continue
    set buffer [nearest_spare sky130_fd_sc_hd__buf_4 $origin]
    if {[distance $origin [inst_point $buffer]] > $reach / 2} {
        dict lappend free sky130_fd_sc_hd__buf_4 $buffer
        continue
    }
    set tap [odb::dbNet_create $block eco_tap_[incr taps]]
    foreach iterm $loads {
        connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $tap
    }
    connect_pin $buffer A $net
    connect_pin $buffer X $tap
    dict set chosen tap:$taps $buffer
    report_figure eco_tap "[$net getName] [$buffer getName] [format %.1f [microns [distance $origin [inst_point $buffer]]]] [format %.1f [microns $reach]]"
}
report_figure eco_taps $taps

# FIGURES OF THE PATCH
# The reach of a used spare is the farthest cell on its nets, clock and reset aside.
set reach_all {}
dict for {item inst} $chosen {
    set point [inst_point $inst]
    set reach 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                set reach [expr {max($reach, [distance $point [inst_point [$other getInst]]])}]
            }
        }
    }
    lappend reach_all $reach
    report_figure eco_spare "$item [$inst getName] [[$inst getMaster] getName] reach [format %.1f [microns $reach]]"
}
report_figure eco_spare_reach_max_um [format %.1f [microns [tcl::mathfunc::max {*}$reach_all]]]
report_figure eco_spare_reach_mean_um [format %.1f [microns [expr {[tcl::mathop::+ {*}$reach_all] / [llength $reach_all]}]]]
report_figure eco_gates [llength $eco_gates]
report_figure eco_registers [dict size $eco_registers]

# ROUTING
# Only the touched nets lose their wires; the incremental global route and the detailed router lay them again.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
report_figure nets_rerouted [dict size $touched]
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $stages/$eco/final/drc.rpt

# ELECTRICAL REPAIR
# The routed wires are extracted with the kit's rules at their maximum. A net of the patch that breaks a slew or
# capacitance limit gets the nearest unused buf_4 of the spares beside its driver: the buffer takes the spare
# loads of an old net, or every load of a spare's net, so that the driver sees only the short net to the buffer.
# Up to three rounds, each routing again only what it changed.
proc electrical_nets {} {
    set nets {}
    foreach kind {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$kind -violators
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc spare_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set repairs 0
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES_MAX)
    set misses [electrical_nets]
    report_figure eco_round_${round}_electrical_nets [llength $misses]
    set fixable {}
    foreach net $misses {
        set driver [net_driver $net]
        if {$driver ne "NULL" && ([string match spare_* [$driver getName]] || [llength [spare_loads $net]] > 0)} {
            lappend fixable $net
        }
    }
    if {[llength $fixable] == 0} break
    set touched {}
    global_route -start_incremental
    foreach net $fixable {
        set driver [net_driver $net]
        if {[string match spare_* [$driver getName]]} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
        } else {
            set loads [spare_loads $net]
        }
        set buffer [nearest_spare sky130_fd_sc_hd__buf_4 [inst_point $driver]]
        set branch [odb::dbNet_create $block eco_repair_[incr repairs]]
        foreach iterm $loads {
            connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $branch
        }
        connect_pin $buffer A $net
        connect_pin $buffer X $branch
        dict set chosen repair:$repairs $buffer
        report_figure eco_repair "[$net getName] [$driver getName] [$buffer getName] [format %.1f [microns [distance [inst_point $driver] [inst_point $buffer]]]]"
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    report_figure eco_round_${round}_nets_rerouted [dict size $touched]
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
        -output_drc $stages/$eco/final/drc.rpt
}
report_figure eco_repairs $repairs
set cells_after {}
foreach inst [$block getInsts] {
    dict set cells_after [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set added 0
set removed 0
set changed 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    } elseif {[dict get $cells_after $name] ne $state} {
        incr changed
    }
}
report_figure eco_cells_added $added
report_figure eco_cells_removed $removed
report_figure eco_cells_moved_or_resized $changed
if {$added + $removed + $changed > 0} {
    error "the metal-only change added $added, removed $removed and moved or resized $changed cells"
}
set report [open $stages/$eco/final/drc.rpt]
report_figure router_violations [regexp -all {violation type} [read $report]]
close $report
report_figure antenna_violations [check_antennas -report_file $stages/$eco/final/antenna.rpt]
check_placement
save_stage $eco/final

# TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_figures
report_check_types -max_slew -max_capacitance -violators > $stages/$eco/final/electrical.rpt
set report [open $stages/$eco/final/electrical.rpt]
report_figure eco_electrical_misses [regexp -all {VIOLATED} [read $report]]
close $report
