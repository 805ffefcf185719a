# ----------------------------------------------------------------------------
# eco.tcl - timing and electrical repair on the routed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage_dir [open_stage eco {slow fast}]

read_db [file join $build_dir route route.odb]
set ::clock_tree_built 1
read_scene_constraints
set_kit_rc
set_dont_use $dont_use_cells
set_thread_count 8
set block [ord::get_db_block]

set_placement_padding -masters $tie_master -left 1 -right 1
set_routing_layers -signal $signal_layers -clock met4-met5
set trunks [clock_trunk_nets {core_clk pix_clk}]
if {[info exists ::env(FLOW_TRUNK_HOOK)]} {
    source [file join $repo_dir $::env(FLOW_TRUNK_HOOK)]
}

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------
# Endpoints that miss setup or hold in any scene, and pins over a slew or
# capacitance limit
proc design_misses {} {
    set misses {}
    foreach {side name} {max setup min hold} {
        set count 0
        foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
            incr count
        }
        dict set misses $name $count
    }
    foreach {check name} {-max_slew slew -max_capacitance capacitance} {
        with_output_to_variable text { report_check_types $check -violators }
        dict set misses $name [regexp -all -line {\(VIOLATED\)$} $text]
    }
    return $misses
}

proc miss_count {misses} {
    tcl::mathop::+ {*}[dict values $misses]
}

set summary [open [file join $stage_dir summary.txt] w]
read_routed_parasitics $stage_dir
set misses [design_misses]
puts $summary "routed    $misses"

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round repairs on the extracted wires. Cells that the repair left as
# they were are locked while the new and resized ones are legalized, the
# wires of every net whose pins changed or moved are removed, and those nets
# are routed again.
set round 0
while {[miss_count $misses] > 0 && $round < 2} {
    incr round
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin 0.05 -skip_cell_moves -skip_placing_again

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: round $round, [dict size $touched] nets to route again"

    global_route -end_incremental
    detailed_route -output_drc [file join $stage_dir drc.rpt] -droute_end_iter 64 -verbose 1
    set antennas [check_antennas]
    for {set pass 1} {$antennas > 0 && $pass <= 3} {incr pass} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        detailed_route -output_drc [file join $stage_dir drc.rpt] -droute_end_iter 64 -verbose 1
        set antennas [check_antennas]
    }
    filler_placement $fill_masters
    global_connect
    check_placement

    read_routed_parasitics $stage_dir
    set misses [design_misses]
    puts $summary "round $round   $misses, [dict size $touched] nets routed again, $antennas antenna violations"
}
if {$round == 0} {
    puts $summary "no round: the routed design is passed on unchanged"
}

write_db  [file join $stage_dir eco.odb]
write_def [file join $stage_dir eco.def]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
drt::check_drc -output_file [file join $stage_dir check_drc.rpt]
check_antennas -report_file [file join $stage_dir antenna.rpt]
write_timing_figures [file join $stage_dir timing.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $stage_dir electrical.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $stage_dir paths.txt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $stage_dir hold_paths.txt]
close $summary
