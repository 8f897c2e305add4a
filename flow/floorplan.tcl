source flow/setup.tcl
source flow/scan.tcl
read_views
read_verilog $synth_dir/mce.v
link_design mce
read_constraints

set block [ord::get_db_block]
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# CELL AREA
# Standard cells as synthesis reports them, with every flop counted as its scan twin.
set cell_area 0.0
set report [open $synth_dir/cells.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(sky130_fd_sc_hd__\S+)\s*$} $line -> count area cell]} continue
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin $cell]
    if {$twin ne ""} {
        set cell_area [expr {$cell_area + $count * ([master_area $twin] - [master_area $cell])}]
    }
}
close $report
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [master_area [[$inst getMaster] getName]]}]
    }
}
report_figure cell_area_um2 [format %.0f $cell_area]
report_figure macro_area_um2 [format %.0f $macro_area]

# DIE
set m $core_margin
set site_width 0.46
set row_height 2.72
set sram_512 sky130_sram_2kbyte_1rw1r_32x512_8
set sram_256 sky130_sram_1kbyte_1rw1r_32x256_8
set height_512 [microns [[[ord::get_db] findMaster $sram_512] getHeight]]
set width_512 [microns [[[ord::get_db] findMaster $sram_512] getWidth]]
set height_256 [microns [[[ord::get_db] findMaster $sram_256] getHeight]]
set width_256 [microns [[[ord::get_db] findMaster $sram_256] getWidth]]

# OUTLINE
# The outline was sized at the RTL freeze of release 1.0, from that netlist's cell area at 40% starting
# utilization and an aspect of 1.6, and is frozen. Later netlists keep it, and their starting utilization follows.
set core_x0 [expr {ceil($m / $site_width) * $site_width}]
set die_x1 $die_width
set core_x1 [expr {$die_x1 - $core_x0}]
set die_y1 $die_height

# The narrowed revision loses a strip of the die at the north edge; the core loses whole rows with it.
set strip [expr {round($narrow_share * $die_y1 / 0.005) * 0.005}]
set narrow_die_y1 [expr {$die_y1 - $strip}]
if {$::env(VARIANT) eq "narrow"} {
    set die_y1 $narrow_die_y1
}

# The outline above is frozen. Within it the core reaches to one row of the north and south edges, so that the
# macro rows can stand close to the die edge and leave the band between them all the height there is.
set core_y0 $row_height
set core_y1 [expr {$core_y0 + floor(($die_y1 - 2 * $row_height) / $row_height) * $row_height}]
set narrow_core_y1 [expr {$core_y0 + floor(($narrow_die_y1 - 2 * $row_height) / $row_height) * $row_height}]

initialize_floorplan -site unithd -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl
report_figure die_um "[format %.2f $die_x1] x [format %.2f $die_y1]"
report_figure aspect [format %.3f [expr {$die_x1 / $die_y1}]]
report_figure core_um "[format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f [expr {$core_y1 - $core_y0}]]"
report_figure utilization_pct [format %.2f [expr {100 * $cell_area /
    (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area)}]]

source flow/macros.tcl
source flow/pins.tcl
report_figure scan_flops [swap_scan_flops]
source flow/taps.tcl
source flow/power.tcl
save_stage floorplan
