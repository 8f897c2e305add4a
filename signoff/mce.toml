include = ["signoff/mce.limits.toml", "signoff/mce.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/mce.v"
def = "build/flow/final/mce.def"
gds = "build/flow/final/mce.gds"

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

# The layout reads copies of the SRAM abstracts with a gate area on every input, for antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
