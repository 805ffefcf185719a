# ----------------------------------------------------------------------------
# views.tcl - abstract, timing model and parasitics of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# One corner a session. With several corners loaded, the fast model took the
# slow corner's clock-to-output and hid hold misses at the chip top.
set role $::env(VIEW_ROLE)
set corner $corner_name($role)
set stage_dir [open_stage views $role]

read_db [file join $build_dir final final.odb]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The model is written from the functional constraints without their driving
# cell, which would otherwise be counted into every arc. The copy keeps its
# own sources in the constraints folder.
set channel [open [file join $repo_dir constraints func.sdc] r]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text "" text
regsub -line {^set constraints_dir .*$} $text "set constraints_dir [file join $repo_dir constraints]" text
set view_sdc [file join $stage_dir func_$corner.sdc]
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc

# ----------------------------------------------------------------------------
# Parasitics and model
# ----------------------------------------------------------------------------
set view_spef [file join $stage_dir ${design_top}_$corner.spef]
exec env EXTRACT_ROLE=$role EXTRACT_DEF=[file join $build_dir final final.def] EXTRACT_SPEF=$view_spef \
    openroad -exit -no_splash [file join $flow_dir extract.tcl] > [file join $stage_dir extract_$role.log] 2>@1
read_spef $view_spef

write_timing_model -library_name ${design_top}_$corner [file join $stage_dir ${design_top}_$corner.lib]

# ----------------------------------------------------------------------------
# Abstract and constraints, once
# ----------------------------------------------------------------------------
if {$role eq "typical"} {
    write_abstract_lef [file join $stage_dir $design_top.lef]
    write_sdc [file join $stage_dir $design_top.sdc]
}
