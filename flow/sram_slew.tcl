source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corner_stage final
set_propagated_clock [all_clocks]

# SRAM INPUT SLEW
# The SRAM views tabulate input slew only up to 0.04 ns, so every SRAM setup and hold figure is extrapolated; the
# flow holds the pins to 0.5 ns. The worst slew at each kind of SRAM input, at the slow corner with the kit's
# extraction rules at their maximum.
extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES_MAX)
foreach kind {addr wmask din csb web} {
    set worst 0.0
    set where ""
    foreach pin [get_pins *u_macro/${kind}*] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    if {$where eq ""} {
        puts "ERROR no SRAM pin $kind"
        exit 1
    }
    report_figure sram_${kind}_slew_ns "[format %.3f $worst] $where"
}
