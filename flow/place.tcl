source flow/setup.tcl
load_stage floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set keep [dbu $macro_keep_out]

# CHANNELS
# The placer would fill the spaces between macros with logic, and global routing then overflows at their mouths.
# Gaps between the ends of row macros are held to gap_density, which leaves room for the cells at the macros'
# control pins, and so is the strip between RLB's end and the east ports, whose nets all pass there. Channels along
# the macros' long sides are held to channel_density. The channels beside DLB have no
# rows at all.
source flow/channels.tcl
set channels {}
# A channel's limit reaches channel_mouth past each end, where its nets turn into the band.
set mouth [dbu $channel_mouth]
foreach box [channels_elsewhere $empty_channels_beside] {
    lassign $box x0 y0 x1 y1
    set box [list [expr {max($x0 - $mouth, [$core xMin])}] $y0 [expr {min($x1 + $mouth, [$core xMax])}] $y1]
    lappend channels [create_blockage -max_density $channel_density -region [lmap value $box {microns $value}]]
}
foreach box [macro_gaps] {
    lappend channels [create_blockage -max_density $gap_density -region [lmap value $box {microns $value}]]
}
# The strips beside DLB keep room for the repairs to come: a flop that repair sizes up in a full strip is moved
# hundreds of um by legalization, away from its clock leaf.
foreach box [channels_beside $empty_channels_beside] {
    lappend channels [create_blockage -max_density $strip_density -region [lmap value $box {microns $value}]]
}

# SYNCHRONIZER STAGES
# Timing-driven placement may put a buffer between a synchronizer's two stages, which the stitch keeps next to each
# other. Their nets are held until the stitch. scan_en is left free, because held unbuffered it misled the placer's
# timing by about 3 ns. The stitch takes out whatever the placer put on scan_en and builds its own tree.
set held_nets {}
foreach inst [synchronizer_first_stages] {
    lappend held_nets [[$inst findITerm Q] getNet]
}
set held_names [lmap net $held_nets {$net getName}]
set_dont_touch $held_names
foreach net $held_nets {
    if {![$net isDoNotTouch]} {
        error "[$net getName] is not held"
    }
}

# GLOBAL PLACEMENT
# The register tables and their lookups have the densest pins of the netlist, and packed at the band's density they
# took most of the narrowed revision's overflow beside PP0, so their cells keep room around them.
foreach module $padded_modules {
    set_placement_padding -instances [get_cells $module.*] -left $padded_sites -right $padded_sites
}
global_placement -density $place_density -timing_driven {*}[expr {$routability_driven ? "-routability_driven" : ""}]
unset_dont_touch $held_names
source flow/stitch.tcl

# The density limits have done their work once the cells are spread, and the legalizer takes them for hard.
foreach channel $channels {
    odb::dbBlockage_destroy $channel
}

# SPARE CELLS
source flow/spares.tcl

# PORTS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports

# PORT REGISTERS
# The registers at the west and east ports keep their size. Repair sized some of them up to drive their long nets
# east, and legalization then found no room in the strips beside DLB and moved them hundreds of um from their clock
# leaf, whose slew went to 275 ps at typical. Their nets get buffers instead. They are found through the buffers
# and inverter pairs that placement may have put on the port nets.
proc port_registers {net} {
    set found {}
    set nets [list $net]
    set seen [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {__s?e?dfx?[rbst]*p} $master] && $pin in {D Q}} {
                lappend found $inst
            } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf|inv|clkinv)_} $master]} {
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$other eq $iterm || [$other getSigType] ne "SIGNAL" || $next eq "NULL" || $next in $seen} {
                        continue
                    }
                    lappend nets $next
                    lappend seen $next
                }
            }
        }
    }
    return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set pin [$bterm getBBox]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$pin xMax] > [$core xMin] && [$pin xMin] < [$core xMax]} continue
    lappend port_registers {*}[port_registers $net]
}
set_dont_touch [lmap inst $port_registers {$inst getName}]
report_figure side_port_registers [llength $port_registers]
repair_design
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement
report_design_area

# TIMING AT PLACEMENT
# No timing repair runs here, so the figures show the RTL's own long paths.
estimate_parasitics -placement
report_figure setup_wns_ns [format %.3f [sta::worst_slack -max]]
report_figure setup_tns_ns [format %.3f [sta::total_negative_slack -max]]
file mkdir $stages/place
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $stages/place/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $stages/place/paths.rpt
save_stage place
