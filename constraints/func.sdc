# ----------------------------------------------------------------------------
# func.sdc - functional mode
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 9.523 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# axi_clk and axi_aclk
# ----------------------------------------------------------------------------
# The clock gate of the divider is the only one in the clock and reset unit.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *clk_rst*]
if {[llength $axi_gate] != 1} {
    error "func.sdc: expected one clock gate in the clock and reset unit, found [llength $axi_gate]"
}
set axi_gate_out [get_pins -of_objects $axi_gate -filter "direction == output"]

# The gate passes every second high phase of core_clk, so the divided clock
# rises on core edges 1 and 5 and falls on edge 2. The generated clock sits on
# the gate output because the tree builder fails on one at a divider register.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} $axi_gate_out
set_clock_uncertainty -setup 0.30 [get_clocks axi_clk]
set_clock_uncertainty -hold  0.05 [get_clocks axi_clk]

# The forwarded copy at the output port, which clocks the AXI master.
create_generated_clock -name axi_aclk -source $axi_gate_out -master_clock axi_clk -divide_by 1 \
    [get_ports axi_aclk]
set_clock_uncertainty -setup 0.30 [get_clocks axi_aclk]
set_clock_uncertainty -hold  0.05 [get_clocks axi_aclk]

# ----------------------------------------------------------------------------
# pix_clk
# ----------------------------------------------------------------------------
create_clock -name pix_clk -period 20.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.60 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.05 [get_clocks pix_clk]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Scan shift is off in this mode, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# The tester holds the chain inputs low outside test.
set_case_analysis 0 [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Boundary conditions
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source [file join $constraints_dir longlife.tcl]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Pixel bus
# ----------------------------------------------------------------------------
set pix_reference [at_mean_arrival pix_clk]
set_input_delay  {*}$pix_reference -max 9.0 [get_ports pix_in_*]
set_input_delay  {*}$pix_reference -min 0.0 [get_ports pix_in_*]
set_output_delay {*}$pix_reference -max 9.0 [get_ports pix_out_*]
set_output_delay {*}$pix_reference -min 0.0 [get_ports pix_out_*]

# ----------------------------------------------------------------------------
# AXI4-Lite slave
# ----------------------------------------------------------------------------
# The master runs on axi_aclk, so these budgets count from that pin.
set_input_delay  -clock axi_aclk -max 8.6 [get_ports -filter "direction == input" s_axi_*]
set_input_delay  -clock axi_aclk -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay -clock axi_aclk -max 8.6 [get_ports -filter "direction == output" s_axi_*]
set_output_delay -clock axi_aclk -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# ----------------------------------------------------------------------------
# Result port
# ----------------------------------------------------------------------------
set core_reference [at_mean_arrival core_clk]
set_input_delay  {*}$core_reference -max 3.8 [get_ports -filter "direction == input" res_*]
set_input_delay  {*}$core_reference -min 0.0 [get_ports -filter "direction == input" res_*]
set_output_delay {*}$core_reference -max 3.8 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports -filter "direction == output" res_*]

# ----------------------------------------------------------------------------
# Resets and scan outputs
# ----------------------------------------------------------------------------
# The resets start on their own clocks, and crossings.tcl bounds them. The
# chain outputs carry no function in this mode and take the result port's
# budget.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock pix_clk  0.0 [get_ports pix_rst_n]
set_output_delay {*}$core_reference -max 3.8 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$pix_reference  -max 3.8 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$pix_reference  -min 0.0 [get_ports {scan_out[14] scan_out[15]}]

source [file join $constraints_dir crossings.tcl]
