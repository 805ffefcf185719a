# ----------------------------------------------------------------------------
# crossings.tcl - resets and clock domain crossings, every mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through synchronizers.
# The bound keeps the reset tree within half a core period of every register.
set_max_delay -ignore_clock_latency 4.5 -from [get_ports {core_rst_n pix_rst_n}]
# Release is synchronized in each domain, so no hold check applies at the pins.
set_false_path -hold -from [get_ports {core_rst_n pix_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# pix_clk and core_clk are unrelated. Gray pointers must settle within one
# core period so that a synchronizer never samples two changing bits.
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks pix_clk] -to [get_clocks {core_clk axi_clk}]
# Two-flop synchronizers take every crossing, so hold is never at risk there.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks {core_clk axi_clk}]

# The same bound for flags, pointers and window origins towards the pixel side.
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks {core_clk axi_clk}] -to [get_clocks pix_clk]
# Two-flop synchronizers take every crossing, so hold is never at risk there.
set_false_path -hold -from [get_clocks {core_clk axi_clk}] -to [get_clocks pix_clk]
