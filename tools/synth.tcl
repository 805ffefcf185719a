# ----------------------------------------------------------------------------
# synth.tcl - gatesyn script for fgs_tracker
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR LANES RTL_FILES..

lassign $argv out_dir lanes
set rtl_files [lrange $argv 2 end]

source [file join [file dirname [info script]] .. flow setup.tcl]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count 8
read_liberty [cell_lib slow]
foreach lib $sram_libs { read_liberty $lib }
set_dont_use $dont_use_cells

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }

# ----------------------------------------------------------------------------
# Sources and rules
# ----------------------------------------------------------------------------
# Registers keep their source names and polarity, so that the scan swap, the
# register-by-register checks and the SDC find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI} -per_port

read_rtl -top $design_top -parameter LANES=$lanes {*}$rtl_files

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::env(SIGNOFF_ROLE) slow
read_sdc -read_dir /opt/signoff -read_dir [file join $sram_dir lib] [file join $repo_dir constraints func.sdc]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -stages [file join $out_dir stages]

write_netlist [file join $out_dir synth.v]
report_results                   > [file join $out_dir synth_results.txt]
report_cell_usage -flat          > [file join $out_dir synth_cells.txt]
report_design_area               > [file join $out_dir synth_area.txt]
report_checks -path_count 20     > [file join $out_dir synth_paths.txt]
write_register_record -flat        [file join $out_dir synth_registers.txt]
