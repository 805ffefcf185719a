# ----------------------------------------------------------------------------
# final.tcl - final database, DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage_dir [open_stage final]

read_db [file join $build_dir eco eco.odb]

# Fill and tap cells carry no logic, so the netlist leaves them out.
set physical_cells [concat $fill_masters [list $tap_master]]

write_db      [file join $stage_dir final.odb]
write_def     [file join $stage_dir final.def]
write_verilog -remove_cells $physical_cells [file join $stage_dir final.v]
