# ----------------------------------------------------------------------------
# longlife.tcl - end-of-life derates and transition limits
# ----------------------------------------------------------------------------

# Corner role
# Sign-off passes SIGNOFF_ROLE as a Tcl and an environment variable. The flow
# sets the environment variable for each of its single-corner sessions.
if {[info exists ::SIGNOFF_ROLE]} {
    set longlife_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set longlife_role $::env(SIGNOFF_ROLE)
} else {
    error "longlife.tcl: no corner role, set SIGNOFF_ROLE to slow, typical or fast"
}
if {$longlife_role ni {slow typical fast}} {
    error "longlife.tcl: unknown corner role '$longlife_role'"
}

# ----------------------------------------------------------------------------
# Factors
# ----------------------------------------------------------------------------
set longlife_ocv        0.05
set longlife_aging_late 1.08
set longlife_aging_early 0.96
set longlife_typical_only 0.10

set longlife_cell_late  [expr {1.0 + $longlife_ocv}]
set longlife_cell_early [expr {1.0 - $longlife_ocv}]
if {$longlife_role eq "slow"} {
    set longlife_cell_late [expr {$longlife_cell_late * $longlife_aging_late}]
}
if {$longlife_role eq "fast"} {
    set longlife_cell_early [expr {$longlife_cell_early * $longlife_aging_early}]
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
set_timing_derate -late  -cell_delay $longlife_cell_late
set_timing_derate -early -cell_delay $longlife_cell_early
set_timing_derate -late  -net_delay  [expr {1.0 + $longlife_ocv}]
set_timing_derate -early -net_delay  [expr {1.0 - $longlife_ocv}]

# ----------------------------------------------------------------------------
# Macros with a typical view only
# ----------------------------------------------------------------------------
# A kit macro counts as typical-only when its Liberty folder holds no file
# other than a TT one. Such a view is timed with 10% more on both sides, on
# top of the end-of-life factor of the corner.
set longlife_macro_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_sram_macros lib]
foreach longlife_master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set longlife_views [glob -nocomplain -tails -directory $longlife_macro_dir ${longlife_master}_*.lib]
    if {![llength $longlife_views]} {
        error "longlife.tcl: no Liberty view of $longlife_master in $longlife_macro_dir"
    }
    if {[llength [lsearch -all -inline -not $longlife_views ${longlife_master}_TT_*]]} continue
    set longlife_cells [get_lib_cells -quiet */$longlife_master]
    if {![llength $longlife_cells]} continue
    set_timing_derate -late  -cell_delay [expr {$longlife_cell_late  * (1.0 + $longlife_typical_only)}] $longlife_cells
    set_timing_derate -early -cell_delay [expr {$longlife_cell_early * (1.0 - $longlife_typical_only)}] $longlife_cells
}

# ----------------------------------------------------------------------------
# Transition limits
# ----------------------------------------------------------------------------
set_max_transition 1.0 [current_design]
set_max_transition -data_path  1.0 [all_clocks]
set_max_transition -clock_path 0.6 [all_clocks]
