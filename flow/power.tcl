# Met1 rails and met4 straps; met5 belongs to the chip.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {met1 met4}

# The met4 straps stop at the macros' keep-out: a met4 obstruction over each keep-out holds them off while the grid
# is drawn. Ending at the outline, they left 42 spacing faults against the SRAMs' met4 pins on the port edges that
# no route could mend.
set halo [dbu $macro_keep_out]
set keep_outs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer met4] \
            [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
pdngen
foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
}

# MACRO SUPPLY PINS
# Obstructions seal each SRAM's supply ring below met5, so the block grid cannot reach it. The ring's met4 stripes
# become supply pins of the block, for the chip's met5 straps to land on.
set met4 [[ord::get_db_tech] findLayer met4]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set bterm [[ord::get_db_block] findBTerm [[$iterm getNet] getName]]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $met4} continue
                set shape [$box getBox]
                $transform apply $shape
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met4 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $bpin setPlacementStatus FIRM
            }
        }
    }
}
