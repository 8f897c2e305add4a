source flow/setup.tcl
load_stage place

# Met5 belongs to the chip.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $groute_iterations -congestion_report_file $stages/groute/congestion.rpt

# Overflow in tracks over the adjusted capacity, summed over the congested gcells
set report [open $stages/groute/congestion.rpt]
set gcells 0
set overflow 0
foreach {- excess} [regexp -all -inline {congestion:(\d+)} [read $report]] {
    incr gcells
    incr overflow $excess
}
close $report
report_figure congested_gcells $gcells
report_figure overflow_tracks $overflow

estimate_parasitics -global_routing
report_figure setup_wns_ns [format %.3f [sta::worst_slack -max]]
report_figure setup_tns_ns [format %.3f [sta::total_negative_slack -max]]
save_stage groute
