source flow/setup.tcl
source flow/corners.tcl
load_corner_stage place
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced apart from the registers. Their clock pins
# leave the clock for the build and join the register tree at the nearest leaf afterwards.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}

# TRUNKS AND ROOT BUFFERS
# Both clocks enter at the south edge in a gap of the south row. A root buffer stands where each gap opens into the
# band, and the wire up the gap from the pin is a trunk with double width and spacing.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set south_limit [expr {[[$block getCoreArea] yMin] + [dbu $macro_keep_out]}]
set band_y0 [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] <= $south_limit ?
        [[$inst getBBox] yMax] : [continue]}}]]
set tree_nets {}
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set root [insert_buffer -net $port -buffer_cell $clock_root_cell -buffer_name ${port}_root -net_name ${port}_tree \
        -location [list [microns $x] [expr {[microns $band_y0] + $macro_keep_out + $clock_root_offset}]]]
    set_dont_touch $root
    assign_ndr -ndr clock_trunk -net $port
    lappend tree_nets [[[$block findInst [get_full_name $root]] findITerm X] getNet]
}

# TREE
# The tree is built from the ports through the root buffers, so that the branches behind the clock gates are
# balanced against the free registers. Built from the root nets alone, each gated branch was timed apart and the
# gated registers came up to 4 ns later than the free ones.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -apply_ndr half

# The SRAMs hang on the nearest leaf of the register tree that no gate cuts.
set ungated {}
set pending [list [lindex $tree_nets 0]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        set output [$inst findITerm X]
        if {$output ne "NULL" && [[$inst getMaster] getType] eq "CORE" && [$inst findITerm A] eq $iterm} {
            lappend pending [$output getNet]
        } elseif {[$inst findITerm GCLK] eq "NULL"} {
            incr sinks
        }
    }
    if {$sinks} {
        lappend ungated $net
    }
}
set distances {}
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] - x y
    set best ""
    foreach net $ungated {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] - driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $iterm connect $best
    lappend distances [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
}
report_figure macro_clock_pins [llength $macro_clock_pins]
report_figure macro_clock_leaf_um [format %.1f [tcl::mathfunc::max {*}$distances]]

# TIMING BEHIND THE TREE
# The port budgets count from the mean clock arrival, so the constraints are read again now that the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $stages/cts/skew.rpt
# No pin swaps and no rebuilt logic, so that both revisions keep the same logic.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement
report_corner_figures
report_clock_skew -digits 3 >> $stages/cts/skew.rpt
report_cts -out_file $stages/cts/tree.rpt
report_design_area
save_stage cts
