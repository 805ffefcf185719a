# ----------------------------------------------------------------------------
# route.tcl - trunk rule, global and detailed routing, antennas and fill
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage_dir [open_stage route {slow fast}]

read_db [file join $build_dir cts cts.odb]
set ::clock_tree_built 1
read_scene_constraints
set_kit_rc
set_dont_use $dont_use_cells
set_thread_count 8
set block [ord::get_db_block]

set_placement_padding -masters $npc_edge_masters -left 1 -right 1

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# Trunks take met4 and met5 at twice the width and spacing, and leaf nets
# stay on met1 to met4.
create_ndr -name clock_trunk -width {met4:met5 *2} -spacing {met4:met5 *2}
set trunks [clock_trunk_nets {core_clk pix_clk}]
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "route: [llength $trunks] clock trunk nets on met4 and met5 at double width and spacing"

set_routing_layers -signal $signal_layers -clock met4-met5
hold_routing_layers
# Options of the router for the trunk pass, which a tool's hook may set
if {![info exists ::trunk_route_options]} { set ::trunk_route_options {} }

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
file delete [file join $stage_dir congestion.rpt]
global_route -congestion_report_file [file join $stage_dir congestion.rpt] -verbose

# Repair on the global routes, which read about 0.8 ns worse than the
# extracted wires at the slow corner, so that detailed routing starts with
# margin. Setup aims 0.3 ns past zero: repair to zero left 209 endpoints
# short once routed, and 0.3 ns left 83 to 92 at 0.6% more cell area (record
# R14), fewer for the ECO's late capture clocks. Slew and load keep a margin
# too, and long wires are cut, since a 2.8 mm net that met its limit here
# reached 1.3 ns of slew once routed. The repaired nets are routed again
# incrementally. The clock tree is left as it is, because its trunks already
# carry their rule and layers.
estimate_parasitics -global_routing
write_timing_figures [file join $stage_dir global_timing.txt]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 1000
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -skip_last_gasp
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_timing_figures [file join $stage_dir repaired_timing.txt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The margin keeps long nets clear of the rule after detailed routing.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement

# ----------------------------------------------------------------------------
# Trunk pass
# ----------------------------------------------------------------------------
# Placement is final from here, so the trunks are drawn on their corridors
# and columns (flow/trunks.tcl), their via stacks on the access points of
# the router's pin access, and the router joins them to their pins with
# every other net set aside as special, which it does not route.
write_db [file join $stage_dir trunk_start.odb]
source [file join $flow_dir trunks.tcl]
pin_access
set trunk_rule [[lindex $trunks 0] getNonDefaultRule]
trunks::draw $block $trunks $trunk_rule
trunks::join_pins $block $trunks $::trunks::left_pins $trunk_rule
foreach net $trunks { set is_trunk([$net getName]) 1 }
set others {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [info exists is_trunk([$net getName])]} continue
    $net setSpecial
    lappend others $net
}
# The router's own antenna cure, where it has one, is left out here: the
# diodes that it added were joined by its own wires, off the rule (run R14).
detailed_route -output_drc [file join $stage_dir trunk_drc.rpt] -droute_end_iter 64 -verbose 1 {*}$::trunk_route_options
# {net pin} of each pin that breaks an antenna rule in a check's report
proc antenna_faults {report} {
    set channel [open $report r]
    set faults {}
    set net ""
    set pin ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net: (\S+)} $line - net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line - pin]} continue
        if {[string match *VIOLATED* $line] && [list $net $pin] ni $faults} { lappend faults [list $net $pin] }
    }
    close $channel
    return $faults
}

# Antenna faults on the trunks are repaired by diodes, each moved beside the
# pin that it guards, under that pin's column, and joined to its trunk by a
# stack of its own, as the router's own joins ran off the rule (run R14).
# A pin that still breaks the rule in the next round, where the repair
# found no diode for it, takes a diode of the flow's own, placed and joined
# in the same way: on layouts B67, B69 and B72 the repair gave none to a
# delay cell's input on rib 4's west run, which kept its fault through every
# round.
proc trunk_antennas {} {
    set seen {}
    for {set round 1} {$round <= 3} {incr round} {
        set report [file join $::stage_dir trunk_antenna.rpt]
        set antennas [check_antennas -report_file $report]
        if {$antennas == 0} return
        puts "route: $antennas antenna violations on the trunks, round $round"
        set faults [antenna_faults $report]
        set again [lmap fault $faults { expr {$fault in $seen ? $fault : [continue]} }]
        trunk_diodes $again
        set seen $faults
    }
    # What the diodes left is cured by the router's own means.
    set antennas [check_antennas]
    if {$antennas > 0} {
        puts "route: $antennas antenna violations on the trunks left to the router's own cure"
        detailed_route -output_drc [file join $::stage_dir trunk_drc.rpt] -droute_end_iter 64 -verbose 1
    }
}

# The drawn top's nets are under dont_touch since the tree stage, and the
# repair gives such nets no diode: on layouts B68 and B69 the delay cells
# ahead of the AXI clock gate, on the spine, and ahead of a tap kept their
# faults through every round. They are freed while the diodes are added and
# joined.
proc trunk_diodes {again} {
    foreach inst [$::block getInsts] { set existed([$inst getName]) 1 }
    set freed {}
    foreach net $::trunks {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend freed $net
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    set diodes {}
    foreach inst [$::block getInsts] {
        if {[info exists existed([$inst getName])]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [info exists ::is_trunk([[$iterm getNet] getName])]} { lappend diodes [list [$iterm getNet] $iterm] }
        }
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set own {}
    foreach fault $again {
        lassign $fault net_name pin_name
        set net [$::block findNet $net_name]
        set slash [string last / $pin_name]
        set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$net eq "NULL" || $inst eq "NULL" || ![info exists ::is_trunk($net_name)]} continue
        regsub -all {[^A-Za-z0-9_]} ${pin_name}_diode _ name
        if {[$::block findInst $name] ne "NULL"} continue
        set diode [odb::dbInst_create $::block $master $name]
        [$diode findITerm DIODE] connect $net
        lappend own [list $net [$diode findITerm DIODE] [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]]
    }
    trunks::index_rows $::block
    foreach item $diodes {
        lassign $item net iterm
        set beside [trunks::nearest_pin $net $iterm]
        if {$beside ne "" && ![string match *dbBTerm* $beside]} {
            trunks::place_beside [$iterm getInst] [[$iterm getMTerm] getName] $beside 0
        }
    }
    foreach item $own {
        lassign $item net iterm pin
        if {[trunks::place_beside [$iterm getInst] DIODE $pin 0]} {
            lappend diodes [list $net $iterm]
            puts "route: [$pin getName] takes a diode of its own"
        } else {
            puts "route: [$pin getName] finds no place for a diode of its own"
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    pin_access
    trunks::join_pins $::block $::trunks $diodes $::trunk_rule
    detailed_route -output_drc [file join $::stage_dir trunk_drc.rpt] -droute_end_iter 64 -verbose 1 {*}$::trunk_route_options
    foreach net $freed { $net setDoNotTouch 1 }
}
trunk_antennas

# Trunks that the router still left off the rule are drawn again among the
# others, held as they are, and joined once more: up to five times.
for {set pass 1} {$pass <= 5} {incr pass} {
    set off [trunks::off_rule_nets $trunks 4000]
    set crowded [trunks::crowded_nets $trunks]
    puts "route: [llength $off] trunk nets off the rule and [llength $crowded] too near another after trunk pass $pass[expr {[llength $off] + [llength $crowded] ? ": [lmap net [concat $off $crowded] { $net getName }]" : ""}]"
    foreach net $crowded { if {$net ni $off} { lappend off $net } }
    if {![llength $off]} break
    # From the third pass, the trunks near the pins of those nets are drawn
    # again with them rather than held: on layout B79 one net of
    # tap_4_west_5's local tree found no corridor of its own for two pins
    # among the held trunks of the north strip in passes 2 to 5, and the
    # router's joins left it narrow and near a supply strap.
    if {$pass >= 3} {
        foreach net [trunks::nets_near $off $trunks 40000] { lappend off $net }
    }
    set held {}
    foreach net $trunks { if {$net ni $off} { lappend held $net; $net setSpecial } }
    trunks::draw $block $off $trunk_rule $held
    trunks::join_pins $block $trunks $::trunks::left_pins $trunk_rule
    detailed_route -output_drc [file join $stage_dir trunk_drc.rpt] -droute_end_iter 64 -verbose 1 {*}$::trunk_route_options
    trunk_antennas
    foreach net $held { $net clearSpecial }
}
foreach net $others { $net clearSpecial }
write_def [file join $stage_dir trunks.def]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The trunks stay as the trunk pass left them while the other nets are
# routed.
trunks::hold $block $trunks
hold_routing_layers
detailed_route -output_drc [file join $stage_dir drc.rpt] -droute_end_iter 64 -verbose 1

# The last round keeps a margin of 15% below the rule in place of 30%: on
# layout B26 seven nets into SRAM pins kept their faults through three
# rounds at 30%, with no row near their wires for a diode.
set antennas [check_antennas -report_file [file join $stage_dir antenna.rpt]]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    puts "route: $antennas antenna violations, repair round $round"
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin [expr {$round < 3 ? 30 : 15}]
    hold_routing_layers
    detailed_route -output_drc [file join $stage_dir drc.rpt] -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file [file join $stage_dir antenna.rpt]]
}
trunks::release $trunks

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_masters
global_connect
check_placement
set open [unrouted_nets]
if {[llength $open]} {
    error "route: [llength $open] nets without wires: [lrange $open 0 4]"
}

write_db      [file join $stage_dir route.odb]
write_def     [file join $stage_dir route.def]
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] [file join $stage_dir route.v]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
drt::check_drc -output_file [file join $stage_dir check_drc.rpt]
set summary [open [file join $stage_dir summary.txt] w]
puts $summary [routed_figures $stage_dir $antennas]
close $summary
report_wire_length -summary > [file join $stage_dir wire_length.txt]
read_routed_parasitics $stage_dir
write_timing_figures [file join $stage_dir timing.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $stage_dir electrical.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $stage_dir paths.txt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $stage_dir hold_paths.txt]
