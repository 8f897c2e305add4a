source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corner_stage final
set_propagated_clock [all_clocks]
# Each corner with its own extraction, as sign-off pairs them: the kit's rules at their maximum for the slow
# corner and at their minimum for the fast one.
file mkdir $stages/clocks
foreach {corner rules} [list slow $::env(ECO_RULES_MAX) fast $::env(ECO_RULES_MIN)] {
    extract_parasitics -for_timing -ext_model_file $rules
    write_spef $stages/clocks/$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $stages/clocks/$corner.spef
}

# CLOCK FIGURES
# Insertion delay and skew at the register clock pins for each clock and corner, from the timer's latency report,
# and the worst slew at those pins. The report keeps the 5% derates, so the skew holds their spread as well.
set report [open $stages/clocks/clocks.rpt w]
foreach clock {clk ring_clk} {
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_clock_latency -clock $clock -corner $corner -digits 3
        set text [sta::redirect_string_end]
        puts $report "$clock $corner\n$text"
        if {![regexp {rise -> rise.*?\n\s*([\d.]+)\s+([\d.]+)\s+latency} $text -> minimum maximum] || $maximum <= 0} {
            puts "ERROR no latency for $clock at $corner"
            exit 1
        }
        report_figure ${clock}_${corner}_latency_min_ns $minimum
        report_figure ${clock}_${corner}_latency_max_ns $maximum
        report_figure ${clock}_${corner}_skew_ns [format %.3f [expr {$maximum - $minimum}]]
    }
    # A register clock pin on the port's own net means that no tree was built for that clock.
    set pins [all_registers -clock $clock -clock_pins]
    set on_port 0
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        incr on_port [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]
    }
    if {[llength $pins] == 0 || $on_port} {
        puts "ERROR $clock has $on_port of [llength $pins] register clock pins on its port net, no clock tree"
        exit 1
    }
    report_figure ${clock}_clock_pin_slew_ps [format %.0f [expr {1000 * $worst}]]
}

# RING HANDSHAKE LEGS
# The request leg and the acknowledge leg at the slow corner against their bound in the SDC, each with its worst
# path over both edges of the signal.
foreach {leg from to} {
    request {u_ring_node.access_request$*} {u_config.u_request_sync.first_stage$*}
    acknowledge {u_config.access_acknowledge$*} {u_ring_node.u_acknowledge_sync.first_stage$*}
} {
    set path [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max -corner slow]
    if {[llength $path] != 1} {
        puts "ERROR no timed path on the ring $leg leg"
        exit 1
    }
    sta::redirect_string_begin
    report_checks -from [get_cells $from] -to [get_cells $to] -path_delay max -corner slow -digits 3
    puts $report "ring $leg leg, slow\n[sta::redirect_string_end]"
    report_figure ring_${leg}_leg_slack_ns [format %.3f [get_property $path slack]]
}

# MEAN AND SPREAD OF CLK
# Mean insertion delay over the register clock pins of clk, with the late derate as timing sees it, and the spread
# of the pins' arrivals without the derates. The two corners are loaded together, so the latest arrival of a pin is
# its slow one and the earliest its fast one.
proc arrival_figures {key} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_${key}_rise]
        if {abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        puts "ERROR no clk arrivals"
        exit 1
    }
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    list [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [llength $arrivals]
}
foreach {corner key} {slow max fast min} {
    lassign [arrival_figures $key] mean
    report_figure clk_${corner}_mean_derated_ns [format %.3f $mean]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach {corner key} {slow max fast min} {
    lassign [arrival_figures $key] mean minimum maximum count
    puts $report "clk $corner without derates: $count pins, mean $mean, $minimum to $maximum"
    report_figure clk_${corner}_mean_ns [format %.3f $mean]
    report_figure clk_${corner}_spread_ns [format %.3f [expr {$maximum - $minimum}]]
}
close $report
