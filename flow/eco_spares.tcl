source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set eco [file tail $::env(ECO_STAGE)]
set eco_final $stages/$eco/final
set report_file $eco_final/eco.rpt

# TIMING THROUGH THE CHANGE
# The worst setup path at the slow corner and hold path at the fast one through each pin that the change touched,
# with the kit's extraction rules at their maximum and minimum. A tied pin carries no path; the output of its cell
# stands for it.
proc extract_corners {folder} {
    foreach {corner rules} [list slow $::env(ECO_RULES_MAX) fast $::env(ECO_RULES_MIN)] {
        extract_parasitics -for_timing -ext_model_file $rules
        write_spef $folder/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $folder/$corner.spef
    }
}

proc worst_path {pin delay corner} {
    set ends [sta::find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 \
        -corner $corner]
    if {[llength $ends] == 0} {
        return ""
    }
    return [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

proc report_change_timing {mode pins report_file} {
    set report [open $report_file a]
    puts $report "\nTIMING THROUGH THE CHANGE, MODE $mode (setup at ss, hold at ff, ns)"
    puts $report [format "%-60s %10s %10s" pin setup hold]
    set worst {}
    foreach pin $pins {
        set setup [worst_path $pin max slow]
        set hold [worst_path $pin min fast]
        set shown {}
        foreach slack [list $setup $hold] {
            if {$slack eq ""} {
                set slack "no path"
            }
            lappend shown $slack
        }
        puts $report [format "%-60s %10s %10s" $pin {*}$shown]
        foreach {kind slack} [list setup $setup hold $hold] {
            if {$slack ne "" && (![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0])} {
                dict set worst $kind [list $slack $pin]
            }
        }
    }
    close $report
    foreach {kind delay corner} {setup max slow hold min fast} {
        if {![dict exists $worst $kind]} {
            report_figure eco_${mode}_${kind}_through_change "no path"
            continue
        }
        lassign [dict get $worst $kind] slack pin
        report_figure eco_${mode}_${kind}_through_change_ns "$slack $pin"
        set report [open $report_file a]
        puts $report "\nWorst $kind path through the change in mode $mode, through $pin"
        close $report
        report_checks -through [get_pins $pin] -path_delay $delay -corner $corner -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3 >> $report_file
    }
}

# Each mode is timed in a session of its own on the saved ECO layout, with its SDC as the sign-off command reads it.
if {[info exists ::env(ECO_MODE)]} {
    set mode $::env(ECO_MODE)
    read_corner_views
    read_db $eco_final/mce.odb
    read_sdc constraints/$mode.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
    file mkdir $eco_final/$mode
    extract_corners $eco_final/$mode
    set stream [open $eco_final/changed_pins.txt]
    set pins [split [string trim [read $stream]] "\n"]
    close $stream
    foreach corner {slow fast} {
        report_figure ${mode}_setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]
        report_figure ${mode}_hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]
    }
    report_change_timing $mode $pins $report_file
    exit
}

load_corner_stage final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $eco_final
source flow/contacts.tcl
add_cell_contacts
source $::env(ECO_PLAN)
set report [open $report_file w]
puts $report "ECO [file tail $::env(ECO_STAGE)] on the final database of the [string map {narrow narrowed} $::env(VARIANT)] revision"
close $report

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

proc mean_point {points} {
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

proc um {dbu} {
    format %.1f [microns $dbu]
}

proc cluster_of {inst} {
    regsub {^(spare_\d+)_.*$} [$inst getName] {\1}
}

proc note {line} {
    set report [open $::report_file a]
    puts $report $line
    close $report
}

# SPARE INVENTORY
# A spare is unused while none of its outputs has a net.
set free {}
set ties {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master eq $tie_cell} {
        lappend ties $inst
        continue
    }
    if {[string match *__diode_* $master]} continue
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
foreach master [lsort [dict keys $free]] {
    report_figure eco_spares_unused_before_[regsub {^sky130_fd_sc_hd__} $master {}] [llength [dict get $free $master]]
}

proc take_spare {master inst} {
    global free
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
}

proc nearest_spare {master point} {
    global free
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "no unused spare $master is left"
    }
    set best ""
    foreach inst [dict get $free $master] {
        set gap [distance $point [inst_point $inst]]
        if {$best eq "" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    take_spare $master $best
    return $best
}

# CONNECTIONS
set touched {}
set rewired {}
set changed_pins {}
set used_spares {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
    }
}

# A spare pin leaves the cluster's tie net before it takes its new net.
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

proc changed_pin {inst pin} {
    lappend ::changed_pins "[$inst getName]/$pin"
}

# No step may add a cell: every master is dont_use while the change is routed, antennas are cured with metal
# bridges alone, and the cells are compared with their state before the edit at the end.
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
report_figure eco_cells_before [dict size $cells_before]
set_dont_use [get_lib_cells *]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# REWIRES
# A pin moves to a constant from the tie cell of the nearest spare cluster (its LO net, or its HI pin on a net of
# its own), or to another existing net.
note "\nREWIRES"
foreach rewire $eco_rewires {
    lassign $rewire cell pin old_net source
    set inst [layout_inst $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni [list $old_net \
            [string map {[ \\[ ] \\]} $old_net]]} {
        error "$cell/$pin is not on $old_net in the layout"
    }
    set old [$iterm getNet]
    lassign $source kind value
    if {$kind eq "constant"} {
        set tie ""
        foreach candidate $ties {
            set gap [distance [inst_point $inst] [inst_point $candidate]]
            if {$tie eq "" || $gap < $tie_distance} {
                set tie $candidate
                set tie_distance $gap
            }
        }
        if {$tie eq ""} {
            error "no spare tie cell for $cell/$pin"
        }
        set tie_pin [expr {$value ? "HI" : "LO"}]
        set net [[$tie findITerm $tie_pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [cluster_of $tie]_[expr {$value ? "high" : "low"}]]
            connect_pin $tie $tie_pin $net
        }
        set described "[$tie getName]/$tie_pin, [um $tie_distance] um away"
        dict lappend used_spares [$tie getName] [list [cluster_of $tie] [um $tie_distance] "logic $value for $cell/$pin"]
    } else {
        set net [layout_net $value]
        set described "net $value"
    }
    connect_pin $inst $pin $net
    dict set rewired [$net getName] 1
    dict set rewired [$old getName] 1
    changed_pin $inst $pin
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
            changed_pin $inst [[$output getMTerm] getName]
        }
    }
    report_figure eco_rewire "$cell/$pin $old_net -> [$net getName] ($described)"
    note "$cell/$pin ([[$inst getMaster] getName]) from $old_net to [$net getName]: $described"
}
report_figure eco_rewires [llength $eco_rewires]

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
set place {}
if {[dict size $movable]} {
    set start [mean_point [dict values $fixed]]
    foreach item [dict keys $movable] {
        dict set place $item $start
    }
}
for {set round 0} {$round < 50 && [dict size $movable]} {incr round} {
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
        set points {}
        foreach net $nets {
            lappend points {*}[dict get $net_points $net]
        }
        dict set place $item [mean_point $points]
    }
}

# GATE GROUPS
# Gates joined by nets of the patch alone form a group. A group that drives a pin of an existing register aims at
# that register, since the old logic ends there and its path may be long already; other groups aim at the mean of
# their gates' places.
set group_of {}
foreach gate $eco_gates {
    dict set group_of [lindex $gate 0] [lindex $gate 0]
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
set groups {}
set group_aim {}
set drives_register {}
foreach gate $eco_gates {
    lassign $gate name master pins
    set root [group_root $name]
    dict lappend groups $root [list $name $master]
    dict for {pin net} $pins {
        if {[dict exists $eco_targets $net] && ![lindex [dict get $eco_targets $net] 2]} {
            dict set group_aim $root [dict get $fixed $net]
            dict set drives_register $root 1
        }
    }
}
dict for {root members} $groups {
    if {![dict exists $group_aim $root]} {
        dict set group_aim $root [mean_point [lmap member $members {dict get $place gate:[lindex $member 0]}]]
    }
}
report_figure eco_gate_groups [dict size $groups]

# CLUSTER CHOICE
# A group takes one cluster whole where a cluster within group_reach of its aim still holds all its masters.
# Otherwise each step takes the cluster with the best score, the distance from the aim divided by the number of the
# group's remaining gates that its unused spares can carry, and puts there the gates of those masters whose own
# places lie nearest to it. A cluster rich in the group's masters so wins over a slightly nearer poor one: ECO 1
# aimed gate by gate and spread 37 gates over 19 clusters. Groups that drive an existing register choose first,
# then the larger ones.
set group_reach [dbu 150]
proc cluster_content {} {
    global free
    set content {}
    dict for {master insts} $free {
        foreach inst $insts {
            set cluster [cluster_of $inst]
            if {![dict exists $content $cluster $master]} {
                dict set content $cluster $master {}
            }
            dict set content $cluster $master [concat [dict get $content $cluster $master] [list $inst]]
        }
    }
    return $content
}

proc cluster_point {cluster} {
    inst_point [layout_inst ${cluster}_tie]
}

set chosen {}
set order {}
dict for {root members} $groups {
    lappend order [list [expr {[dict exists $drives_register $root] ? 0 : 1}] [expr {-[llength $members]}] $root]
}
foreach item [lsort -index 0 -integer [lsort -index 1 -integer $order]] {
    set root [lindex $item 2]
    set aim [dict get $group_aim $root]
    set pending [dict get $groups $root]
    set whole ""
    dict for {cluster content} [cluster_content] {
        set enough 1
        foreach member $pending {
            set master [lindex $member 1]
            set need [llength [lsearch -all -index 1 $pending $master]]
            set have [expr {[dict exists $content $master] ? [llength [dict get $content $master]] : 0}]
            if {$have < $need} {
                set enough 0
            }
        }
        set gap [distance $aim [cluster_point $cluster]]
        if {$enough && $gap <= $group_reach && ($whole eq "" || $gap < $whole_distance)} {
            set whole $cluster
            set whole_distance $gap
        }
    }
    set clusters_used {}
    while {[llength $pending]} {
        set best ""
        dict for {cluster content} [cluster_content] {
            if {$whole ne "" && $cluster ne $whole} continue
            set carried 0
            dict for {master insts} $content {
                set need [llength [lsearch -all -index 1 $pending $master]]
                incr carried [expr {min($need, [llength $insts])}]
            }
            if {$carried == 0} continue
            set gap [distance $aim [cluster_point $cluster]]
            set score [expr {double($gap) / $carried}]
            if {$best eq "" || $score < $best_score} {
                set best $cluster
                set best_score $score
                set best_distance $gap
            }
        }
        if {$best eq ""} {
            error "the spares cannot carry [llength $pending] gates of group $root"
        }
        set point [cluster_point $best]
        set placed {}
        dict for {master insts} [dict get [cluster_content] $best] {
            set members [lmap member [lsearch -all -inline -index 1 $pending $master] {
                list [distance $point [dict get $place gate:[lindex $member 0]]] [lindex $member 0]}]
            set members [lsort -real -index 0 $members]
            set count [expr {min([llength $members], [llength $insts])}]
            for {set index 0} {$index < $count} {incr index} {
                set name [lindex $members $index 1]
                set inst [lindex $insts $index]
                take_spare $master $inst
                dict set chosen gate:$name $inst
                dict lappend used_spares [$inst getName] [list $best [um [distance $aim [inst_point $inst]]] \
                    "gate $name of group $root"]
                lappend placed $name
            }
        }
        set pending [lmap member $pending {expr {[lindex $member 0] in $placed ? [continue] : $member}}]
        lappend clusters_used "$best [llength $placed] [um $best_distance]"
    }
    report_figure eco_group "$root [llength [dict get $groups $root]] gates in [llength $clusters_used] clusters:\
        [join $clusters_used {, }] (cluster, gates, um from the aim)"
}

# NEW REGISTERS
# Each takes the unused spare flop of its scan twin nearest to the gates that drive and read it.
source flow/scan.tcl
dict for {register body} $eco_registers {
    set points {}
    foreach gate $eco_gates {
        lassign $gate name master pins
        foreach net [dict get $movable register:$register] {
            if {$net in [dict values $pins]} {
                lappend points [inst_point [dict get $chosen gate:$name]]
            }
        }
    }
    if {[llength $points] == 0} {
        set points [list [dict get $place register:$register]]
    }
    set aim [mean_point $points]
    set master [scan_twin [lindex $body 0]]
    set inst [nearest_spare [expr {$master eq "" ? [lindex $body 0] : $master}] $aim]
    dict set chosen register:$register $inst
    dict lappend used_spares [$inst getName] [list [cluster_of $inst] [um [distance $aim [inst_point $inst]]] \
        "register $register"]
}

# NETS OF THE PATCH
set patch_nets {}
dict for {patch_net source} $eco_inputs {
    lassign $source kind name
    if {$kind eq "net"} {
        dict set patch_nets $patch_net [layout_net $name]
    }
}
dict for {register body} $eco_registers {
    set net [odb::dbNet_create $block eco_[regsub {\$.*$} [string map {[ _ ] _ . _} $register] {}]]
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
foreach gate $eco_gates {
    lassign $gate name master pins
    set inst [dict get $chosen gate:$name]
    dict for {pin net} $pins {
        connect_pin $inst $pin [patch_net $net]
        if {[[$inst findITerm $pin] isOutputSignal]} {
            changed_pin $inst $pin
        }
    }
}
dict for {patch_net target} $eco_targets {
    lassign $target register pin new
    if {$new} {
        set inst [dict get $chosen register:$register]
        connect_pin $inst D [patch_net $patch_net]
    } else {
        set inst [layout_inst $register]
        connect_pin $inst $pin [patch_net $patch_net]
    }
    changed_pin $inst $pin
}

# CLOCK, RESET AND SCAN OF NEW REGISTERS
# A new register takes its clock from the nearest ungated leaf of clk (a net of buffers from the clock port with
# register clock pins on it) and its reset from the nearest net of the synchronized core reset that the reference
# uses, which the difference lists by function; the stage stops on any other clock or reset, and on a port net.
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ni $nets} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $nets
}

proc pin_loads {net pin pattern} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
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
    if {[pin_loads $net CLK {__s?e?df}] > 0} {
        lappend clock_leaves $net
    }
}
set scan_enable_leaves {}
foreach net [buffer_tree [[$block findBTerm scan_en] getNet]] {
    if {[pin_loads $net SCE {__s?e?df}] > 0} {
        lappend scan_enable_leaves $net
    }
}
dict for {register body} $eco_registers {
    if {[llength $clock_leaves] == 0} {
        error "no ungated leaf of clk drives a register"
    }
    lassign $body type pins
    set inst [dict get $chosen register:$register]
    set point [inst_point $inst]
    dict for {pin source} $pins {
        lassign $source kind name nets
        if {$pin eq "CLK"} {
            if {$kind ne "port" || $name ne "clk"} {
                error "$register is clocked from $name, not from clk"
            }
            lassign [nearest_net $clock_leaves $point] net gap
        } elseif {$pin eq "RESET_B"} {
            if {$kind ne "net"} {
                error "$register takes its reset from $kind $name, not from the synchronized core reset"
            }
            set candidates [lmap candidate $nets {layout_net $candidate}]
            if {[llength $candidates] == 0} {
                set candidates [buffer_tree [layout_net $name]]
            }
            lassign [nearest_net $candidates $point] net gap
            if {[llength [$net getBTerms]] || [net_driver $net] eq "NULL"} {
                error "$register would take its reset from [$net getName], which is a port net"
            }
        } else {
            error "$register has pin $pin, which the new registers do not drive"
        }
        connect_pin $inst $pin $net
        report_figure eco_register_${pin}_net "[$inst getName] [$net getName] [um $gap]"
    }
    connect_pin $inst Q [dict get $patch_nets register:$register]
    changed_pin $inst Q
    report_figure eco_register "$register [$inst getName] [lmap value $point {um $value}]"
}

# SCAN STITCH
# A new flop joins the nearest core chain in metal between two flops on ungated leaves of clk, so that no lockup
# latch is needed: its scan input takes the net of the second flop's scan input, and the second flop's scan input
# takes the new flop's output. Of the pairs, the one that adds least wire wins, with 100 um added against a pair
# whose second flop hangs on another leaf than the new flop, since that joint has no hold buffer. The chain order
# beside the layout gains the flop; a flop that finds no pair is listed as a loss to scan coverage.
set stream [open $stages/place/scan_chains.txt]
set chain_text [split [string trimright [read $stream]] "\n"]
close $stream
set chains {}
set chain -1
foreach line $chain_text {
    if {[regexp {^chain (\d+) clock (\S+) flops (\d+) elements (\d+)$} $line -> chain clock flops elements]} {
        dict set chains $chain [list $clock $flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> element]} {
        dict set chains $chain [lreplace [dict get $chains $chain] 2 2 [concat [lindex [dict get $chains $chain] 2] [list $element]]]
    } else {
        error "cannot read the chain order line '$line'"
    }
}
set longest_chain 600
set leaf_penalty [dbu 100]
set unscanned 0
set scan_notes {}
dict for {register body} $eco_registers {
    set inst [dict get $chosen register:$register]
    set point [inst_point $inst]
    set leaf [[$inst findITerm CLK] getNet]
    set best ""
    dict for {chain description} $chains {
        lassign $description clock flops elements
        if {$clock ne "clk" || $flops >= $longest_chain} continue
        for {set index 0} {$index < [llength $elements] - 1} {incr index} {
            set first_name [lindex $elements $index]
            set second_name [lindex $elements $index+1]
            if {[string match scan_lockup_* $first_name] || [string match scan_lockup_* $second_name]} continue
            set first [layout_inst $first_name]
            set second [layout_inst $second_name]
            set first_leaf [[$first findITerm CLK] getNet]
            set second_leaf [[$second findITerm CLK] getNet]
            if {$first_leaf ni $clock_leaves || $second_leaf ni $clock_leaves} continue
            set cost [expr {[distance [inst_point $first] $point] + [distance $point [inst_point $second]] -
                [distance [inst_point $first] [inst_point $second]] + ($second_leaf eq $leaf ? 0 : $leaf_penalty)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $chain $index $second]
                set best_cost $cost
            }
        }
    }
    if {$best eq "" || [llength $scan_enable_leaves] == 0} {
        incr unscanned
        report_figure eco_scan_loss "$register [$inst getName]"
        lappend scan_notes "[$inst getName] ($register) is on no chain, a loss to scan coverage"
        continue
    }
    lassign $best chain index second
    set scan_net [[$second findITerm SCD] getNet]
    connect_pin $inst SCD $scan_net
    connect_pin $second SCD [[$inst findITerm Q] getNet]
    lassign [nearest_net $scan_enable_leaves $point] net gap
    connect_pin $inst SCE $net
    changed_pin $inst SCD
    changed_pin $second SCD
    lassign [dict get $chains $chain] clock flops elements
    dict set chains $chain [list $clock [expr {$flops + 1}] [linsert $elements $index+1 [$inst getName]]]
    report_figure eco_scan_stitch "[$inst getName] chain $chain after [lindex $elements $index] [um $best_cost]"
    lappend scan_notes "[$inst getName] ($register) in chain $chain after [lindex $elements $index], before\
        [$second getName], scan enable from [$net getName] [um $gap] um away"
}
set stream [open $eco_final/scan_chains.txt w]
dict for {chain description} $chains {
    lassign $description clock flops elements
    puts $stream "chain $chain clock $clock flops $flops elements [llength $elements]"
    foreach element $elements {
        puts $stream "  $element"
    }
}
close $stream
report_figure eco_unscanned_registers $unscanned

# TAPS
# A layout net that the patch reads farther than tap_span from the net's driver gets the nearest unused buf_4 of the
# spares as a tap, if that buffer stands within half that reach of the driver: the buffer's input joins the net and
# its output feeds the spare pins, so that the old driver does not carry the new wires (in ECO 1 a flop of the input
# unit read over 500 um went to 1.93 ns of slew without one).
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
    if {$reach <= $tap_span || ![dict exists $free sky130_fd_sc_hd__buf_4]} continue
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
    changed_pin $buffer X
    dict lappend used_spares [$buffer getName] [list [cluster_of $buffer] [um [distance $origin [inst_point $buffer]]] \
        "tap of [$net getName]"]
    report_figure eco_tap "[$net getName] [$buffer getName] [um [distance $origin [inst_point $buffer]]] [um $reach]"
}
report_figure eco_taps $taps
report_figure eco_gates [llength $eco_gates]
report_figure eco_registers [dict size $eco_registers]

# ROUTING
# Only the touched nets lose their wires; the incremental global route and the detailed router lay them again.
proc reroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
        -output_drc $::eco_final/drc.rpt
}
set rerouted [dict values $touched]
report_figure nets_rerouted [llength $rerouted]
reroute $rerouted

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
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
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
        changed_pin $buffer X
        dict lappend used_spares [$buffer getName] [list [cluster_of $buffer] \
            [um [distance [inst_point $driver] [inst_point $buffer]]] "repair of [$net getName]"]
        report_figure eco_repair "[$net getName] [$driver getName] [$buffer getName]\
            [um [distance [inst_point $driver] [inst_point $buffer]]]"
    }
    report_figure eco_round_${round}_nets_rerouted [dict size $touched]
    lappend rerouted {*}[dict values $touched]
    reroute [dict values $touched]
}
report_figure eco_repairs $repairs

# CELLS BEFORE AND AFTER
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
report_figure eco_cells_after [dict size $cells_after]
report_figure eco_cells_added $added
report_figure eco_cells_removed $removed
report_figure eco_cells_moved_or_resized $changed
if {$added + $removed + $changed > 0} {
    error "the metal-only change added $added, removed $removed and moved or resized $changed cells"
}
set stream [open $eco_final/drc.rpt]
set router_violations [regexp -all {violation type} [read $stream]]
close $stream
report_figure router_violations $router_violations
report_figure antenna_violations [check_antennas -report_file $eco_final/antenna.rpt]
check_placement
save_stage $eco/final
set stream [open $eco_final/changed_pins.txt w]
puts $stream [join [lsort -unique $changed_pins] "\n"]
close $stream

# REPORT
note "\nNETS ROUTED AGAIN (um of wire)"
set wire_total 0
foreach net [lsort -unique $rerouted] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set wire_total [expr {$wire_total + $length}]
    note [format "%-40s %10s %s" [$net getName] [um $length] [expr {[dict exists $rewired [$net getName]] ? "rewired" : ""}]]
}
report_figure eco_rerouted_wire_um [um $wire_total]
note "\nSPARES USED (cluster, um from the aim, use)"
dict for {name uses} $used_spares {
    foreach use $uses {
        lassign $use cluster gap what
        note [format "%-28s %-10s %8s  %s" $name $cluster $gap $what]
    }
}
report_figure eco_spares_used [dict size $used_spares]
note "\nSCAN CHAINS"
foreach line [expr {[llength $scan_notes] ? $scan_notes : [list "no new flop, chains as placed"]}] {
    note $line
}
note "\nCELLS: $added added, $removed removed, $changed moved or resized of [dict size $cells_before];\
    router violations $router_violations"

# FLOW TIMING
# With the flow's constraints, as the stages before report it; each mode follows in its own session.
extract_corners $eco_final
report_corner_figures
report_check_types -max_slew -max_capacitance -violators > $eco_final/electrical.rpt
set stream [open $eco_final/electrical.rpt]
report_figure eco_electrical_misses [regexp -all {VIOLATED} [read $stream]]
close $stream
