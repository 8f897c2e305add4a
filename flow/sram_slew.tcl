source flow/setup.tcl
read_views
read_def $stages/final/mce.def
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The kit's extraction rules at their maximum, with the resistance of one cut of each via as the kit's Magic
# extraction rules give it (ohms). The extraction goes through a SPEF, since only that annotates the timer.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(ECO_RULES_MAX)
write_spef $stages/final/sram_slew.spef
read_spef $stages/final/sram_slew.spef

# SRAM INPUT SLEW
# The SRAM views tabulate input slew only up to 0.04 ns, so every SRAM setup and hold figure is extrapolated; the
# flow holds the pins to 0.5 ns. The worst slew at ss over every input pin of every macro, tied pins and port 1
# included, for each pin name without its index.
set worst {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set kind [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
        set slew [get_property $pin slew_max]
        dict incr count $kind
        if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew [get_full_name $pin]]
        }
    }
}
if {[dict size $worst] == 0} {
    puts "ERROR no SRAM input pin"
    exit 1
}
foreach kind [lsort [dict keys $worst]] {
    lassign [dict get $worst $kind] slew where
    report_figure sram_${kind}_slew_ns "[format %.3f $slew] $where, [dict get $count $kind] pins"
}
