source flow/settings.tcl

set synth_dir $::env(SYNTH_DIR)
set stages $::env(STAGES)

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

# Constraints of the functional mode, with scan_en and test_mode left free so that the scan paths get buffering
# and hold repair too.
proc read_constraints {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

proc load_stage {stage} {
    read_views
    read_db $::stages/$stage/mce.odb
    read_constraints
}

proc save_stage {stage} {
    file mkdir $::stages/$stage
    write_db $::stages/$stage/mce.odb
    write_def $::stages/$stage/mce.def
}

# Each macro is found by its master and a pattern on its instance path, whatever the hierarchy separator.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# A synchronizer's first stage, by its register name in the synchronizer and reset synchronizer wrappers
proc synchronizer_first_stages {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {\.(first_stage|release_stage\\?\[0\\?\])} [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc report_figure {name value} {
    puts "FLOW $name $value"
}
