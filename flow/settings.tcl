# FLOORPLAN
set die_width 2288.50           ;# frozen outline, um
set die_height 1432.56
set core_margin 10.0            ;# core to die on every side, at least
set narrow_share 0.04           ;# share of the die height that the narrowed revision gives up at the north edge
set macro_keep_out 5.0          ;# no rows or cells this close to a macro
set band_column 60.0            ;# from the core's east edge to RLB
set arrangement column          ;# macros of the west column: column, outward or row
set dlb_west_column 30.0        ;# from the core's west edge to DLB, for the pins on its west side
set west_aligned 0              ;# column: AL0 and AL1 stand over DLB, and the west column has no rows
set mouth_keep_outs 3           ;# empty channels reach this many keep-outs past DLB's east end
set pin_strip 5.44              ;# um of rows kept in an empty channel along each macro edge
set dlb_orientation R180        ;# column: port 0 up
set dlb_shift -6.9              ;# column: DLB this far above the middle of the band
set rlb_shift -6.9              ;# RLB this far above the middle of the band
set east_pins grouped           ;# spread over the band, or grouped at the channels beside RLB
set edge_channel 24.0           ;# outward: between AL0 or AL1 and the die edge that its port 0 faces
set port1_channel 16.0          ;# row: between DLB and the die edge that its port 1 faces
set macro_gap_min 60.0          ;# least channel between row macros
# SRAM columns routed well with their top edge this far above a multiple of the grid step.
set sram_step 6.9
set sram_offset 0.8

# LAYERS
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_tracks 2                ;# west pins at their channels, this many tracks apart
set east_pin_tracks 1           ;# east pins likewise
set prior_pairs_south 28        ;# prior data bit pairs (i, i + 32) at the south channel beside DLB
# Global routing capacity held back for pin access and vias. Rails, straps and macro obstructions are taken off
# the capacity already, so met1 and met2 keep the kit's 0.2 and met3 and met4, above the pins, keep 0.1.
set routing_adjustments {met1 0.2 met2 0.2 met3 0.1 met4 0.1}
set groute_iterations 50        ;# rip-up and reroute rounds against overflow

# POWER
set rail_width 0.48
set strap_width 1.6
set strap_pitch 40.48

# PLACEMENT
set place_density 0.55
set routability_driven 1          ;# the placer spreads cells where its own global route runs out of tracks
set padded_modules {u_config}   ;# modules whose cells keep padded_sites free on each side in global placement
set padded_sites 2
set channel_limit 150.0         ;# um; narrower space between macros is a channel
set channel_density 30          ;# percent allowed in the channels along macros
set channel_mouth 60.0          ;# um past each end of such a channel, held to the same density
set empty_channels_beside {*u_decompose?u_dlb?u_macro}  ;# channels without rows: the west pins pass here
set strip_density 50            ;# percent allowed in the row strips of those channels
set gap_density 30              ;# percent allowed in the gaps between row macros

# CLOCK TREE
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_buffer_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_offset 10.0      ;# root buffers this far into the band above the keep-out
set clock_max_skew 0.3          ;# ns, with what routing may add
set clock_max_slew 0.15         ;# ns at the slow corner: 0.25 gave 199 ps at typical and 0.16 gave 153, against 150
set clock_leaf_slew 0.22        ;# ns at the slow corner, register clock pins after routing; 153 ps at typical stood near 0.24

# TIMING REPAIR
set setup_margin 0.1            ;# ns, for the wires to come
set hold_margin 0.1             ;# ns at the fast corner, for extraction and the typical-only SRAM views
set electrical_margin 10        ;# percent of the slew and capacitance limits
set eco_rounds 3                ;# repair rounds on the routed wires at most

# SPARE CELLS
# Each cluster holds these cells and one tie cell. The clusters go on the rows of the band, the row gaps and the
# strips beside RLB, none beside DLB, whose channels are the narrowed revision's tightest. Every gate drives at
# least 0.15 pF at ss, the wire between clusters: ECO 1 could not use the weaker nor2_2, xor2_1, a21oi_1 and
# o21ai_1 of release 1.2, and spread its 19 OR gates over 19 clusters.
set spare_clusters 40
set spare_cells {
    nand2_2 2 nor2_4 1 inv_2 2 and2_2 1 or2_2 2 mux2_2 2 a21o_2 1 o21a_2 1 buf_4 1 diode_2 2 sdfrtp_1 2
}
set spare_sample 10.0           ;# um between candidate points along a row, and about as much between rows
set spare_cluster_width 40.0    ;# um of row that a cluster fills before it takes the next row up

# CELLS
# Cells whose poly cut layer breaks npc.2 when they abut certain neighbours: conb_1 (the kit's note), o21ai_0,
# which left two markers beside and2_0 in the first whole sign-off run, and and2_0 itself, which left one marker in
# the base and two in the narrowed revision on the new floorplan. They keep one site free on each side.
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set antenna_diode sky130_fd_sc_hd__diode_2
set macro_output_buffer sky130_fd_sc_hd__buf_4  ;# beside an SRAM output pin over its load limit
set tie_cell sky130_fd_sc_hd__conb_1
set sram_input_buffer sky130_fd_sc_hd__buf_2
set tap_distance 14
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
