# FLOORPLAN
set utilization 0.40            ;# standard cells with scan flops over the core less the macros
set aspect 1.6                  ;# die width over die height
set core_margin 10.0            ;# core to die on every side, at least
set narrow_share 0.04           ;# share of the die height that the narrowed revision gives up at the north edge
set macro_keep_out 5.0          ;# no rows or cells this close to a macro
set band_column 60.0            ;# from the core's west and east edges to DLB and RLB
set macro_gap_min 60.0          ;# least channel between row macros
# SRAM columns routed well with their top edge this far above a multiple of the grid step.
set sram_step 6.9
set sram_offset 0.8

# LAYERS
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# POWER
set rail_width 0.48
set strap_width 1.6
set strap_pitch 40.48

# PLACEMENT
set place_density 0.55
set channel_density 40          ;# percent allowed in the channels beside DLB and RLB

# CELLS
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
