source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corner_stage cts
set_propagated_clock [all_clocks]
file mkdir $stages/route

# SRAM INPUT BUFFERS
# Every SRAM input pin that logic drives gets a buffer beside it, so that the net into the pin is a short stub from a
# standard cell. On met4, the top routing layer, sign-off's antenna check gives the gate no credit for a driver's
# diffusion: on the first runs of this floorplan RLB write-data nets with 18 to 87 um of met4 broke its side-area
# rule (ratio 463 to 2375 of 400), which the router's own check passed, and diodes beside the pins did not change
# that. On met3 the chip selects and write enables came straight from gates in the band over 70 to 1500 um of wire,
# at 0.69 to 0.87 ns of slew at ss against views that tabulate input slew only up to 0.04 ns.
# A tied pin keeps its tie cell as its driver. Sign-off's timer gives a buffer behind a tie cell the slew of one that
# switches, and on the port-1 pins that face the die edge, 400 um or more from the nearest row, that read up to 1.09 ns.
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_cell} {
            return 1
        }
    }
    return 0
}
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![tied $net]} {
            lappend sram_inputs $iterm
        }
    }
}
set index 0
foreach iterm $sram_inputs {
    lassign [$iterm getAvgXY] - x y
    insert_buffer -load_pins [get_pins [get_full_name [$iterm getInst]]/[[$iterm getMTerm] getName]] \
        -buffer_cell $sram_input_buffer -location [list [microns $x] [microns $y]] \
        -buffer_name sram_input_$index -net_name sram_input_${index}_net
    incr index
}
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement
report_figure sram_input_buffers $index

# GLOBAL ROUTING
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $padded_cells -left 1 -right 1
global_route -allow_congestion -congestion_report_file $stages/route/congestion.rpt
set report [open $stages/route/congestion.rpt]
set gcells 0
set overflow 0
foreach {- excess} [regexp -all -inline {congestion:(\d+)} [read $report]] {
    incr gcells
    incr overflow $excess
}
close $report
report_figure congested_gcells $gcells
report_figure overflow_tracks $overflow

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
# Extraction reads some long nets above their estimate, so slew and load keep a tenth of their limits in hand.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin [expr {$setup_margin / 2}] -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_figures

# ANTENNAS
# The SRAM abstracts carry gate areas, so their long input nets are protected here too.
repair_antennas $antenna_diode -ratio_margin 30
detailed_placement
check_placement

# DETAILED ROUTING
source flow/contacts.tcl
add_cell_contacts
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $stages/route/drc.rpt

# Rerouted long nets can break the antenna rules again, so one more round of repair follows on the routed wires.
if {[check_antennas]} {
    repair_antennas $antenna_diode -ratio_margin 30
    detailed_placement
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $stages/route/drc.rpt
}
set report [open $stages/route/drc.rpt]
report_figure router_violations [regexp -all {violation type} [read $report]]
close $report
report_figure antenna_violations [check_antennas -report_file $stages/route/antenna.rpt]
save_stage route
