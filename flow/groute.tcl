source flow/setup.tcl
load_stage place

# Met5 belongs to the chip.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $stages/groute/congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_iterations $groute_iterations -congestion_report_file $congestion_report

# Overflow in tracks over the adjusted capacity, summed over the congested gcells. The router writes the report
# only when some gcell is over, so a missing report means none; one that holds no entry it can read fails.
set gcells 0
set overflow 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set text [read $report]
    close $report
    foreach {- excess} [regexp -all -inline {congestion:(\d+)} $text] {
        incr gcells
        incr overflow $excess
    }
    if {$gcells != [regexp -all {violation type:} $text] || $gcells == 0} {
        error "cannot read the congestion report $congestion_report"
    }
}
report_figure congested_gcells $gcells
report_figure overflow_tracks $overflow

estimate_parasitics -global_routing
report_figure setup_wns_ns [format %.3f [sta::worst_slack -max]]
report_figure setup_tns_ns [format %.3f [sta::total_negative_slack -max]]
save_stage groute
