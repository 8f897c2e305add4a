# babahoyo-mce: the specification's limits, shared by the base and the narrowed revision
kind = "block"
kit = "sky130hd"
cells = 72000                     # planned 36,000 cells; a ceiling at twice the plan

# Corners: setup at ss 1.60 V 100 C, hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "met4"                # met5 belongs to the chip grid
top_supply_layer = "met4"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333                # 75 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0                  # 20 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                  # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.4]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["pix_in_*", "pix_out_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["prior_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# One pixel per cycle in and out, from the bench's workload run
[[goal]]
figure = "bench_in_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_out_pixels_per_kcycle"
min = 1000

# and across the stripe boundaries of a frame
[[goal]]
figure = "bench_in_pixels_per_kcycle_frame"
min = 1000

# Outline at RTL freeze: 40% starting utilization of the frozen netlist at 1.6:1 (2288.5 x 1432.6 um);
# the narrowed revision lies inside it
[[goal]]
figure = "die_area_um2"
max = 3280000
