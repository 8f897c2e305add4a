# Both modes read the same constraints after their own clocks and case analysis.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Every input, clocks included, is driven by a buf_4, and every output sees 10 fF.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports take the pixel budget in both modes, and scan shift keeps the functional budgets of the interfaces.
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["pix_in_*", "pix_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["prior_*", "wb_*"]
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The layout reads copies of the SRAM abstracts with a gate area on every input, for antenna repair. The bench's
# schedule check binds a recorder into each macro's simulation model, so that it sees every macro's accesses in RTL,
# netlist and mutant runs alike without reaching into the design.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/mce_macro_watch.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/mce_macro_watch.sv"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell drives; the SDC holds them to the cells' 1.5 ns and the flow repairs them to 0.5 ns, the view's default"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains, their lockup latches and the scan_en buffer tree are added by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while the launching clock is low, where a scan chain passes from one clock-gate branch to another, so that skew between the branches cannot break hold in shift"

# CROSSINGS
# Ring accesses cross by a four-phase handshake: request and acknowledge are levels, each into a two-flop
# synchronizer of the other domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_config.access_acknowledge"]
reason = "four-phase handshake levels of the ring access, each synchronized in the other domain"

# Each raw reset reaches only the release stages of its synchronizers, in its own domain and in the other one.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.release_stage", "u_ring_node.u_core_reset_in_ring.release_stage"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.release_stage", "u_config.u_ring_reset_in_core.first_stage"]
modes = ["func"]
reason = "the ring reset asserts asynchronously in its own domain and reaches the core through a two-flop synchronizer, so that the core half of the handshake changes only at clk edges"

# The ring node holds address, write flag and data from before its request rises until the acknowledge is seen,
# and the core takes them when its synchronized request rises.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_write_data"]
reason = "held access fields, taken in the core only after the synchronized request rises"

# The core holds read data and status from before its acknowledge rises until the request falls, and the ring
# node takes them when its synchronized acknowledge rises.
[[crossing]]
scheme = "qualified"
from = ["u_config.access_read_data", "u_config.access_status"]
to = ["u_ring_node.response_data", "u_ring_node.response_status"]
reason = "held read data and status, taken in the ring domain only after the synchronized acknowledge rises"

# LATENCY
# One latency for every pixel of the latency run: 14 P + 5 cycles, whatever the source's line period and gaps
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_latency_beyond_cycles"
min = 5
max = 5
