# fgs_tracker.limits.toml -- guide-star tracker sign-off limits
#
# The specification's part of the sign-off configuration. Paths, modes'
# SDC files, macros and everything else that follows the implementation
# belong in signoff/fgs_tracker.toml, which includes this file.

kind = "block"
kit  = "sky130hd"

# Planned size is 85,000 cells. The bar is set at twice that, because
# synthesis settings alone move the count by half.
cells = 170000

# ---------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ---------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------

[limits]
ir_drop_pct = 3

# ---------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------

[timing]
max_slew_ns = 1.0

# Functional mode clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 9.523
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 19.047
uncertainty_ns = [0.05, 0.3]

# The divided clock forwarded to the AXI master
[[timing.clock]]
name           = "axi_aclk"
modes          = ["func"]
period_ns      = 19.047
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "pix_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift clocks, 25 MHz on every clock tree

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# Functional mode ports

[[timing.port]]
name      = "pix_in_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "pix_out_*"
modes     = ["func"]
output_ns = [0.0, 9.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 8.6]
output_ns = [0.0, 8.6]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# Scan shift ports

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------

# Signals are held to met1..met4 by the project's own check. met5 is
# open here because the clock trunks run on it.
[routing]
top_layer        = "met5"
top_supply_layer = "met5"

# Macro power estimates for the static drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# ---------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------

# Ten 512x32 and four 256x32 macros, as placed
[[goal]]
figure = "macro_area_um2"
min    = 3608000

# Outline at RTL freeze: 3,233.5 x 2,120 um, from 56% starting utilization
# at LANES = 4, inside the 7 mm2 ceiling
[[goal]]
figure = "die_area_um2"
max    = 6860000

# Last window pixel to last result beat, four windows, eight iterations
[[goal]]
figure = "bench_track_cycles"
max    = 2300
