# ----------------------------------------------------------------------------
# shift.sdc - scan shift mode
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name pix_clk  -period 40.0 [get_ports pix_clk]

# The clock and reset unit holds one clock gate, the divider's.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *clk_rst*]
if {[llength $axi_gate] != 1} {
    error "shift.sdc: expected one clock gate in the clock and reset unit, found [llength $axi_gate]"
}
set axi_gate_out [get_pins -of_objects $axi_gate -filter "direction == output"]

# scan_en opens the divider's gate, so the AXI tree follows core_clk at its
# own rate during shift.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 1 $axi_gate_out
# The forwarded copy at the output port.
create_generated_clock -name axi_aclk -source $axi_gate_out -master_clock axi_clk -divide_by 1 \
    [get_ports axi_aclk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Shift mode loads every flop from its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports {core_rst_n pix_rst_n}]

# ----------------------------------------------------------------------------
# Boundary conditions
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source [file join $constraints_dir longlife.tcl]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Chains 0 to 13 shift on core_clk and chains 14 and 15 on pix_clk. Every
# other port keeps the delay of its functional clock.
set core_reference [at_mean_arrival core_clk]
set pix_reference  [at_mean_arrival pix_clk]

set core_scan_in  [get_ports [lmap index {0 1 2 3 4 5 6 7 8 9 10 11 12 13} { string cat "scan_in\[" $index "\]" }]]
set core_scan_out [get_ports [lmap index {0 1 2 3 4 5 6 7 8 9 10 11 12 13} { string cat "scan_out\[" $index "\]" }]]
set pix_scan_in   [get_ports {scan_in[14] scan_in[15]}]
set pix_scan_out  [get_ports {scan_out[14] scan_out[15]}]

set core_inputs  [concat $core_scan_in [get_ports {scan_en scan_mode}] [get_ports -filter "direction == input" res_*]]
set core_outputs [concat $core_scan_out [get_ports -filter "direction == output" res_*]]
set pix_inputs   [concat $pix_scan_in [get_ports pix_in_*]]
set pix_outputs  [concat $pix_scan_out [get_ports pix_out_*]]

set_input_delay  {*}$core_reference -max 10.0 $core_inputs
set_input_delay  {*}$core_reference -min 0.0  $core_inputs
set_output_delay {*}$core_reference -max 10.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0  $core_outputs
set_input_delay  {*}$pix_reference  -max 10.0 $pix_inputs
set_input_delay  {*}$pix_reference  -min 0.0  $pix_inputs
set_output_delay {*}$pix_reference  -max 10.0 $pix_outputs
set_output_delay {*}$pix_reference  -min 0.0  $pix_outputs

set_input_delay  -clock axi_aclk -max 10.0 [get_ports -filter "direction == input" s_axi_*]
set_input_delay  -clock axi_aclk -min 0.0  [get_ports -filter "direction == input" s_axi_*]
set_output_delay -clock axi_aclk -max 10.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay -clock axi_aclk -min 0.0  [get_ports -filter "direction == output" s_axi_*]

source [file join $constraints_dir crossings.tcl]
