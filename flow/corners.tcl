# Both corners for the stages from the clock tree on. The SRAMs have only a typical view, which serves at both.
proc read_corner_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    define_corners slow fast
    read_liberty -corner slow $::env(SLOW_LIB)
    read_liberty -corner fast $::env(FAST_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
}

proc load_corner_stage {stage} {
    read_corner_views
    read_db $::stages/$stage/mce.odb
    read_constraints
}

# Setup and hold at each corner, as figures for the stage's log
proc report_corner_figures {} {
    foreach corner {slow fast} {
        report_figure setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]
        report_figure setup_tns_${corner}_ns [format %.3f [sta::total_negative_slack -max -corner $corner]]
        report_figure hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]
        report_figure hold_tns_${corner}_ns [format %.3f [sta::total_negative_slack -min -corner $corner]]
    }
}
