# The scan twin of a flop has the same drive (dfrtp_2 to sdfrtp_2, edfxtp_1 to sedfxtp_1).
proc scan_twin {cell} {
    if {![regsub {^sky130_fd_sc_hd__(e?)(df\w+)$} $cell {sky130_fd_sc_hd__s\1\2} twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        error "$cell has no scan twin"
    }
    return $twin
}

# Each flop is replaced by its twin under the same name. Until the chains are stitched by location after global
# placement, each scan input reads the flop's own output.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_enable
        if {![dict exists $nets Q]} {
            dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
            [$inst findITerm Q] connect [dict get $nets Q]
        }
        [$inst findITerm SCD] connect [dict get $nets Q]
        incr swapped
    }
    return $swapped
}
