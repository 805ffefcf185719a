# ----------------------------------------------------------------------------
# eco.tcl - timing and electrical repair on the routed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir ports.tcl]

set stage_dir [open_stage eco {slow fast}]

read_db [file join $build_dir balance balance.odb]
set ::clock_tree_built 1
read_scene_constraints
set_kit_rc
set_dont_use $dont_use_cells
set_thread_count 8
set block [ord::get_db_block]

set_placement_padding -masters $npc_edge_masters -left 1 -right 1
set_routing_layers -signal $signal_layers -clock met4-met5
set trunks [clock_trunk_nets {core_clk pix_clk}]
hold_routing_layers
source [file join $flow_dir trunks.tcl]
# The trunks stay held here, so their stacks keep to the manufacturing grid:
# on layout B79 a stack that the balance stage drew on an access point of an
# added clkbuf_2 (turned FS) stood off the 5 nm grid on met1 to met3, with
# 30 off-grid markers of the router check.
set ::trunks::grid_snap 1
# and a pin whose way adds nothing to its net's tree is not taken for a new
# root: on layout B81 the balance stage drew core_clk_top_segment_3_east_1_net
# again for a delay cell made a clock buffer, the way to that cell was one
# node on its own column, and tap_3_east_7's pin was left open with no
# message, which sign-off's extraction found.
set ::trunks::keep_tree 1

# Options of the tools that hold a repair to the cells of failing paths
set bounded_repair {}
if {[info exists ::env(FLOW_ECO_HOOK)]} {
    source [file join $repo_dir $::env(FLOW_ECO_HOOK)]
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
    dict set misses ports [llength [bare_input_ports]]
    return $misses
}

# Parasitics of the routed design, with the constraints read again on them:
# port budgets count from the mean clock arrival that the constraints take
# when they are read, and read before the parasitics they left res_ready
# 0.07 ns short at sign-off. The loads that they set are timed only once
# the parasitics are read once more.
proc time_routed {folder} {
    read_routed_parasitics $folder
    read_scene_constraints
    foreach pair $::scene_modes {
        lassign $pair mode role
        read_spef -corner ${mode}_$role [file join $folder $role.spef]
    }
}

# The net on a pin named as the timer prints it, or on a port
proc pin_net {name} {
    set cut [string last / $name]
    if {$cut < 0} {
        set bterm [$::block findBTerm $name]
        return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    set inst [$::block findInst [string range $name 0 $cut-1]]
    if {$inst eq "NULL"} { return NULL }
    set iterm [$inst findITerm [string range $name $cut+1 end]]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc miss_count {misses} {
    tcl::mathop::+ {*}[dict values $misses]
}

# Database, DEF and reports of one state of the design, with its suffix;
# returns its layout figures
proc write_state {suffix} {
    set folder $::stage_dir
    drt::check_drc -output_file [file join $folder check_drc$suffix.rpt]
    set antennas [check_antennas -report_file [file join $folder antenna$suffix.rpt]]
    write_db  [file join $folder eco$suffix.odb]
    write_def [file join $folder eco$suffix.def]
    write_timing_figures [file join $folder timing$suffix.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $folder electrical$suffix.txt]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $folder paths$suffix.txt]
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $folder hold_paths$suffix.txt]
    routed_figures $folder $antennas $suffix
}

# ----------------------------------------------------------------------------
# Late capture clocks
# ----------------------------------------------------------------------------
# The multiplier paths of the lanes end some 0.8 ns after their capture
# clock, most of it the long-life derates on a clock path of over 3 ns,
# while the paths that start at those registers keep 0.5 ns and more. A
# register that misses setup in this way gets its clock from a copy of its
# leaf driver, hung on the same trunk net near the register, made of the
# fastest delay cell that meets setup at its input and leaves margin on the
# paths from it and on hold at its inputs, the scan input included.
# Trunk and leaf nets stay apart. Returns the leaf nets that lost a pin.
# clkdlybuf4s50_2 is left out, because its clock pin read 194 ps of slew at
# the typical corner, where 150 ps is allowed.
set copy_reach 60000
set late_unplaced 0
# A trunk takes at most copy_limit copies: on layout B69, 44 copies on one
# trunk of a local tree, whose branch the balance stage had made 0.65 ns
# earlier, left 0.63 ns of slew at every load of that trunk at the slow
# corner, where clock nets keep 0.6 ns.
set copy_limit 12
# Nor does a trunk take a copy while its loads read more than copy_slew at
# the slow corner, or once a copy would take them past it: on layout B73 a
# local-tree trunk read 0.600 ns at routing and took three copies, and
# sign-off read 0.611 ns at its loads.
set copy_slew 0.55
set late_crowded 0
set capture_delays {
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
}

# Worst slack of max or min paths that the given options select
proc worst_slack_of {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "" ? 1e9 : $worst}
}

proc late_capture {margin} {
    set changed {}
    set count 0
    set ::late_unplaced 0
    set ::late_crowded 0
    trunks::index_rows $::block
    set failing {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        lappend failing [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
    }
    foreach item $failing {
        lassign $item pin_name slack
        set inst [$::block findInst [string range $pin_name 0 [string last / $pin_name]-1]]
        if {$inst eq "NULL" || ![is_register $inst] || [$inst findITerm CLK] eq "NULL"} continue
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_repeater $driver]} continue
        set copies 0
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[string match *_late [[$iterm getInst] getName]]} { incr copies }
        }
        set trunk [[$driver findITerm A] getNet]
        if {$copies >= $::copy_limit || [trunks::load_slew $trunk] > $::copy_slew} {
            incr ::late_crowded
            continue
        }

        # A register that misses again behind a copy gets a new copy beside
        # the old one, which keeps its place with no load: a copy that was
        # taken out would leave its stack on the trunk without its pin.
        set endpoint [sta::find_pin $pin_name]
        set register [sta::find_instance [$inst getName]]
        set name [$inst getName]
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set suffix _late
        for {set k 2} {[$::block findInst $name$suffix] ne "NULL"} {incr k} { set suffix _${k}_late }
        set name $name$suffix
        set copy [odb::dbInst_create $::block [[ord::get_db] findMaster [lindex $::capture_delays 0]] $name]
        set net [odb::dbNet_create $::block ${name}_net]
        $net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm X] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        # The copy stands in a free place in a row near its register, with
        # its input under a met4 column of the trunk, so that a stack of its
        # own joins it to the held trunk. A copy with no such place within
        # copy_reach of its register is taken out again: one 188 um away
        # gave 216 ps of slew at the register's clock pin at the typical
        # corner, and a copy left to the router had it route its whole trunk
        # again off the rule (record R14).
        set placed [trunks::place_beside $copy A [$driver findITerm A] 0 [$inst getLocation] $::copy_reach]
        if {!$placed} {
            $clock_pin disconnect
            $clock_pin connect $leaf
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $net
            incr ::late_unplaced
            continue
        }

        set kept ""
        foreach master $::capture_delays {
            $copy swapMaster [[ord::get_db] findMaster $master]
            if {[worst_slack_of max -from $register] < $margin || [worst_slack_of min -to $register] < $margin} break
            set kept $master
            if {[worst_slack_of max -to $endpoint] >= $margin} break
        }
        if {$kept ne ""} {
            $copy swapMaster [[ord::get_db] findMaster $kept]
            if {[worst_slack_of max -to $endpoint] <= $slack || [trunks::load_slew $trunk] > $::copy_slew} { set kept "" }
        }
        if {$kept eq ""} {
            $clock_pin disconnect
            $clock_pin connect $leaf
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $net
            continue
        }
        dict set changed [$leaf getName] $leaf
        lappend ::late_copies [list $copy $driver $clock_pin $leaf $net $placed]
        incr count
    }
    puts "eco: $count registers take a late capture clock in a free place under their trunk's column, $::late_unplaced found none within [expr {$::copy_reach / 1000}] um, $::late_crowded none on a trunk with $::copy_limit copies or over $::copy_slew ns of slew"
    return $changed
}

# ----------------------------------------------------------------------------
# Antennas at SRAM pins
# ----------------------------------------------------------------------------
# An SRAM input takes a long net down a channel that has no rows, so the
# repair finds no place for a diode near the pin, and on layout B26 seven
# such nets kept their faults through every round. A diode in a free place
# of a row beside the net's driver, joined to the net there, guards the
# whole net, whose lower metals join it to the pin before met3 and met4 are
# etched. Returns the nets that took one.
proc driver_diodes {} {
    set report [file join $::stage_dir antenna_nets.rpt]
    check_antennas -report_file $report
    set channel [open $report r]
    set names {}
    foreach {- name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] { lappend names $name }
    close $channel
    trunks::index_rows $::block
    set changed {}
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set macro 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {!$macro || $driver eq ""} continue
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
        lassign [[$driver getInst] getLocation] dx dy
        set height $::trunks::row_height
        set placed 0
        foreach row {0 1 -1 2 -2 3 -3} {
            set y [expr {$dy - ($dy % $height) + $row * $height}]
            if {![info exists ::trunks::row_spans($y)]} continue
            lassign [lindex $::trunks::row_spans($y) 0] r0 r1 site orient
            foreach shift {0 4 -4 8 -8 12 -12 16 -16 20 -20 24 -24} {
                set x [expr {$r0 + (($dx - $r0) / $site + $shift) * $site}]
                if {![trunks::place_free $y $x [expr {$x + [$master getWidth]}]]} continue
                regsub -all {[^A-Za-z0-9_]} ${name}_driver_diode _ cell_name
                set diode [odb::dbInst_create $::block $master $cell_name]
                $diode setOrient $orient
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm DIODE] connect $net
                lappend ::trunks::row_used($y) [list $x [expr {$x + [$master getWidth]}]]
                set ::trunks::row_used($y) [lsort -integer -index 0 $::trunks::row_used($y)]
                set placed 1
                break
            }
            if {$placed} break
        }
        if {$placed} { dict set changed $name $net }
    }
    puts "eco: [dict size $changed] nets into SRAM pins take a diode beside their driver"
    return $changed
}

set summary [open [file join $stage_dir summary.txt] w]
time_routed $stage_dir
set misses [design_misses]
set antennas [check_antennas]
puts $summary "routed    $misses"
flush $summary
set best_round 0
set best_misses $misses
set best_antennas $antennas

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round repairs on the extracted wires, with a little setup margin for
# the wires that are routed again, and changes only cells of failing paths:
# a repair free to size the whole design resized 6,722 cells in one round
# and tripled the failing endpoints. Cells that the repair left as they were
# are locked while the new and resized ones are legalized, the wires of
# every net whose pins changed or moved are removed, and those nets are
# routed again. The clock tree is left as it is, but for the late capture
# clocks above. The state with the fewest misses is kept.
set round 0
while {([miss_count $misses] > 0 || $antennas > 0) && $round < 6} {
    if {$round == 0} { puts $summary "          [write_state _round0]" }
    incr round
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental

    # Nets over a slew or load limit lose their wires before repair,
    # because repair cuts no routed net for length, and one such net kept
    # 1.4 ns of slew through four rounds.
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set unrouted {}
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
        set net [pin_net $pin]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        dict set unrouted [$net getName] $net
    }
    if {[dict get $misses slew] || [dict get $misses capacitance]} {
        repair_design
    }

    if {[dict get $misses ports]} {
        puts "eco: port buffers added on [join [buffer_input_ports sky130_fd_sc_hd__buf_8]]"
    }
    if {$antennas > 0} {
        dict for {name net} [driver_diodes] { dict set unrouted $name $net }
    }
    set ::late_copies {}
    if {[dict get $misses setup]} {
        dict for {name net} [late_capture 0.05] { dict set unrouted $name $net }
        set trunks [clock_trunk_nets {core_clk pix_clk}]
    }

    # Hold is repaired only where it misses, because each call also padded
    # about 130 endpoints that met.
    repair_timing -setup -setup_margin 0.05 -skip_last_gasp {*}$bounded_repair
    if {[dict get $misses hold]} {
        repair_timing -hold -hold_margin 0.05 -skip_last_gasp {*}$bounded_repair
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # Copies that found a free place under their column keep it.
    foreach item $::late_copies {
        lassign $item copy - - - - placed
        if {$placed && [$copy getPlacementStatus] eq "PLACED"} {
            $copy setPlacementStatus LOCKED
            lappend locked $copy
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Each late capture copy is joined to its trunk by a via stack on a met4
    # column of it, or on a column of its own down to one of its corridors,
    # and the trunk stays held. A copy that finds no room for its stack is
    # taken out again, and its register goes back to its leaf: left to the
    # router, such copies had it route their whole trunks again off the
    # rule (record R14), so no trunk is routed again here.
    set unjoined {}
    if {[llength $::late_copies]} {
        pin_access
        trunks::join_grid $block $trunks
        set joined 0
        foreach item $::late_copies {
            lassign $item copy driver clock_pin leaf net placed
            set trunk [[$copy findITerm A] getNet]
            if {[trunks::join_pin $trunk [$copy findITerm A] [$driver findITerm A] [$trunk getNonDefaultRule]]} {
                incr joined
            } else {
                $clock_pin disconnect
                $clock_pin connect $leaf
                odb::dbInst_destroy $copy
                odb::dbNet_destroy $net
                dict set unrouted [$leaf getName] $leaf
            }
        }
        puts "eco: $joined late capture copies joined to their trunks, [expr {[llength $::late_copies] - $joined}] taken out again[trunks::join_summary]"
    }

    set touched $unrouted
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    # A trunk whose old pins all keep their cells and places keeps its wire
    # and stays held, the joined copies included; any other changed net
    # loses its wire and is routed again.
    set trunk_names [lmap net $trunks { $net getName }]
    foreach net [dict values $touched] {
        if {[$net getWire] eq "NULL"} continue
        if {[$net getName] in $trunk_names && [$net getName] ni $unjoined} {
            set kept 1
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                set name [$cell getName]
                if {![info exists before($name)] && [string match *_late $name]} continue
                if {![info exists before($name)] || $before($name) ne [list [[$cell getMaster] getName] {*}[$cell getLocation]]} { set kept 0 }
            }
            if {$kept} {
                dict unset touched [$net getName]
                continue
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: round $round, [dict size $touched] nets to route again"

    global_route -end_incremental

    # Every trunk is held as the trunk pass left it, with the stacks of its
    # joined copies, but one whose old pins changed, which the router routes
    # again with the other changed nets.
    set held {}
    foreach net $trunks {
        if {![dict exists $touched [$net getName]]} { lappend held $net }
    }
    trunks::hold $block $held
    hold_routing_layers
    detailed_route -output_drc [file join $stage_dir drc.rpt] -droute_end_iter 64 -verbose 1
    set antennas [check_antennas]
    for {set pass 1} {$antennas > 0 && $pass <= 3} {incr pass} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        hold_routing_layers
        detailed_route -output_drc [file join $stage_dir drc.rpt] -droute_end_iter 64 -verbose 1
        set antennas [check_antennas]
    }
    trunks::release $held
    filler_placement $fill_masters
    global_connect
    check_placement
    set open [unrouted_nets]
    if {[llength $open]} {
        error "eco: round $round left [llength $open] nets without wires: [lrange $open 0 4]"
    }

    time_routed $stage_dir
    set misses [design_misses]
    puts $summary "round $round   $misses, [dict size $touched] nets routed again, $antennas antenna violations"
    puts $summary "          [write_state _round$round]"
    flush $summary
    if {[miss_count $misses] + $antennas < [miss_count $best_misses] + $best_antennas} {
        set best_round $round
        set best_misses $misses
        set best_antennas $antennas
    }
    # A round that changed nothing gives its late capture copies a wider
    # reach once, 100 um, where the clock-pin slew stays under its limit
    # (188 um gave 216 ps at the typical corner, record R14), and ends the
    # rounds after that: on layout B26 four rounds changed nothing at all.
    if {![dict size $touched]} {
        if {$::copy_reach >= 100000} break
        set ::copy_reach 100000
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$round == 0} {
    puts $summary "no round: the routed design is passed on unchanged"
    puts $summary [write_state ""]
} else {
    puts $summary "round $best_round kept"
    foreach name {eco.odb eco.def timing.txt electrical.txt paths.txt hold_paths.txt check_drc.rpt antenna.rpt} {
        set root [file rootname $name]
        set extension [file extension $name]
        file copy -force [file join $stage_dir ${root}_round$best_round$extension] [file join $stage_dir $name]
    }
}
close $summary
