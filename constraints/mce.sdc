# CLOCKS
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SLEW
# The SRAM view limits address and mask slew to 0.04 ns, which no cell can drive, and SDC sets no limit on a single
# pin. Those pins are listed as macro-pin exceptions and held to this limit, the cells' own, while the flow reads a
# copy of the view that holds them to 0.5 ns.
set_max_transition 1.5 [current_design]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers. The sign-off command loads its script for that before
# reading the SDC, and the flow names the same file in SIGNOFF_SDC.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC)
}
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set pixel_in [get_ports {pix_in_data[*] pix_in_valid pix_out_ready}]
set pixel_out [get_ports {pix_in_ready pix_out_data[*] pix_out_valid}]
set_input_delay {*}$core -max 5.3 $pixel_in
set_input_delay {*}$core -min 0.0 $pixel_in
set_output_delay {*}$core -max 5.3 $pixel_out
set_output_delay {*}$core -min 0.0 $pixel_out

set stream_in [get_ports {prior_data[*] prior_first prior_frame prior_tag[*] prior_valid wb_ready}]
set stream_out [get_ports {prior_ready wb_data[*] wb_first wb_frame wb_tag[*] wb_valid}]
set_input_delay {*}$core -max 6.7 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max 6.7 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

set ring_in [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 20.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 20.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# Scan ports take the pixel budget, so that the functional clock holds them too. Chain 16 is the ring chain.
set core_scan_in {scan_en test_mode}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5.3 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 5.3 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 5.3 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 5.3 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[16]}]

# RESETS
# Both resets assert asynchronously and are released through two-flop synchronizers, so only a bound on the wire
# to the synchronizers is timed. In test mode the same bound covers the bypassed reset tree.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Reset assertion is asynchronous, so it has no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING CROSSINGS
# Ring accesses cross by a four-phase handshake, and the held address and data are stable two destination cycles
# before the synchronized request or acknowledge reads them. The bound of one core cycle keeps that margin.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two handshake legs hold the fixed response time of the ring. A request that reaches the core's synchronizer
# just after a clk edge sets the acknowledge three clk periods (40 ns) later, and the acknowledge must reach the ring
# node's synchronizer before the ring_clk edge that follows the request's own, 50 ns after it. The two legs share
# the 10 ns left. Each gets 4 ns, and the other 2 ns cover the clock skew between the registers of each leg.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_ring_node.access_request$*}] \
    -to [get_cells {u_config.u_request_sync.first_stage$*}]
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_config.access_acknowledge$*}] \
    -to [get_cells {u_ring_node.u_acknowledge_sync.first_stage$*}]
# Crossings between unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
