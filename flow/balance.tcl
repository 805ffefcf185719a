# ----------------------------------------------------------------------------
# balance.tcl - core_clk leaf balance on the routed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage_dir [open_stage balance {slow fast}]

read_db [file join $build_dir route route.odb]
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
source [file join $flow_dir clock_top.tcl]

foreach pair $scene_modes {
    lassign $pair mode role
    read_spef -corner ${mode}_$role [file join $build_dir route $role.spef]
}

# ----------------------------------------------------------------------------
# Leaves and their arrivals
# ----------------------------------------------------------------------------
# Each leaf driver of core_clk with the earliest and latest late arrival at
# the slow corner among its clock pins
proc core_leaves {} {
    set leaves {}
    set roots [clock_top::tap_cells $::block]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { lappend roots $inst }
    }
    foreach root $roots {
        foreach iterm [clock_top::pins_below [[clock_top::output_pin $root] getNet]] {
            set net [$iterm getNet]
            set pin [sta::find_pin [$iterm getName]]
            if {$pin in {"" NULL}} { error "balance: [$iterm getName] is not timed" }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} { error "balance: [$iterm getName] has no arrival" }
            set name [$net getName]
            if {![dict exists $leaves $name]} {
                dict set leaves $name [list $net $arrival $arrival]
                continue
            }
            lassign [dict get $leaves $name] - early late
            dict set leaves $name [list $net [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
        }
    }
    return $leaves
}

# Earliest and latest clock pin of all leaves
proc spread {leaves} {
    set earliest 1e9
    set latest 0.0
    dict for {name figures} $leaves {
        lassign $figures net early late
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
    }
    list $earliest $latest
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Whether the trunk's contacts on the driver's input stay on the input pin of
# master, which is taken on for the test
proc keeps_contact {inst master} {
    set pin [$inst findITerm A]
    set box [$pin getBBox]
    set contacts {}
    foreach contact [trunks::wire_boxes [$pin getNet] li1] {
        lassign $contact x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} { lappend contacts $contact }
    }
    if {![llength $contacts]} { return 0 }
    set old [$inst getMaster]
    $inst swapMaster $master
    set box [[$inst findITerm A] getBBox]
    set kept 1
    foreach contact $contacts {
        lassign $contact x0 y0 x1 y1
        if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y0 < [$box yMin] || $y1 > [$box yMax]} { set kept 0 }
    }
    $inst swapMaster $old
    return $kept
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Leaves whose first clock pin comes more than the planned skew before the
# latest pin get a weaker driver of the same input pin place, as long as
# their own latest pin stays within the latest. The trunks keep their wires,
# and only the leaf nets are routed again.
set planned_skew 0.40
set weaker [dict create \
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
    sky130_fd_sc_hd__clkbuf_8  sky130_fd_sc_hd__clkbuf_4]

set leaves [core_leaves]
lassign [spread $leaves] earliest latest
set report [open [file join $stage_dir balance.txt] w]
puts $report [format "routed   core_clk clock pins %.3f to %.3f ns, skew %.3f ns" $earliest $latest [expr {$latest - $earliest}]]

set swapped {}
for {set round 1} {$round <= 2} {incr round} {
    set candidates {}
    dict for {name figures} $leaves {
        lassign $figures net early late
        if {$latest - $early <= $planned_skew} continue
        set driver [leaf_driver $net]
        if {$driver eq "" || ![dict exists $weaker [[$driver getMaster] getName]]} continue
        set master [[ord::get_db] findMaster [dict get $weaker [[$driver getMaster] getName]]]
        if {![keeps_contact $driver $master]} continue
        lappend candidates [list $driver [$driver getMaster] $master $name]
    }
    if {![llength $candidates]} break
    foreach item $candidates {
        lassign $item driver old master name
        $driver swapMaster $master
    }
    set leaves [core_leaves]
    set kept 0
    foreach item $candidates {
        lassign $item driver old master name
        lassign [dict get $leaves $name] net early late
        if {$late > $latest} {
            $driver swapMaster $old
            continue
        }
        dict set swapped [$driver getName] $net
        incr kept
    }
    set leaves [core_leaves]
    puts "balance: round $round, $kept of [llength $candidates] early leaves take a weaker driver"
}

lassign [spread $leaves] earliest latest
puts $report [format "balanced core_clk clock pins %.3f to %.3f ns, skew %.3f ns, %d leaf drivers changed, before routing" \
    $earliest $latest [expr {$latest - $earliest}] [dict size $swapped]]

# ----------------------------------------------------------------------------
# Routing of the changed leaf nets
# ----------------------------------------------------------------------------
if {[dict size $swapped]} {
    remove_fillers
    global_route -start_incremental
    dict for {name net} $swapped {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    trunks::hold $block $trunks
    hold_routing_layers
    detailed_route -output_drc [file join $stage_dir drc.rpt] -droute_end_iter 64 -verbose 1
    trunks::release $trunks
    filler_placement $fill_masters
    global_connect
    check_placement
}
set open [unrouted_nets]
if {[llength $open]} {
    error "balance: [llength $open] nets without wires: [lrange $open 0 4]"
}

write_db  [file join $stage_dir balance.odb]
write_def [file join $stage_dir balance.def]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
drt::check_drc -output_file [file join $stage_dir check_drc.rpt]
set antennas [check_antennas -report_file [file join $stage_dir antenna.rpt]]
read_routed_parasitics $stage_dir
set leaves [core_leaves]
lassign [spread $leaves] earliest latest
puts $report [format "routed   core_clk clock pins %.3f to %.3f ns, skew %.3f ns, after routing" $earliest $latest [expr {$latest - $earliest}]]
close $report
write_timing_figures [file join $stage_dir timing.txt]
