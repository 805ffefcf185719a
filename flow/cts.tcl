# ----------------------------------------------------------------------------
# cts.tcl - clock trees, test signal trees and repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir ports.tcl]

set stage_dir [open_stage cts]

read_db [file join $build_dir place place.odb]
read_sdc [file join $repo_dir constraints func.sdc]
set_kit_rc
set_dont_use $dont_use_cells
set_thread_count 8
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_placement_padding -masters $npc_edge_masters -left 1 -right 1

# ----------------------------------------------------------------------------
# Test signal trees and port buffers
# ----------------------------------------------------------------------------
# scan_en and scan_mode are constant in both timing modes, so repair never
# shapes their nets. Repair at placement left scan_en as a chain of about a
# thousand buffers, 17 deep. Both are rebuilt here as trees: sinks are cut
# into clusters by halving along the longer side, each cluster gets a buffer
# at its centre, and a last buffer stands at the port.
proc repeater_network {net {inverted 0}} {
    set repeaters {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend repeaters $inst
            set flip [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]
            foreach output [output_nets_of $inst] {
                lassign [repeater_network $output $flip] more_repeaters more_sinks
                lappend repeaters {*}$more_repeaters
                lappend sinks {*}$more_sinks
            }
        } elseif {$inverted} {
            error "cts: [$iterm getName] takes [$net getName] inverted"
        } else {
            lappend sinks $iterm
        }
    }
    list $repeaters $sinks
}

proc output_nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Items are {iterm x y}. A cluster is halved while it has more than limit
# items or spans more than span database units.
proc cluster_sinks {items limit span} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $limit && max($span_x, $span_y) <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [cluster_sinks [lrange $sorted 0 $half-1] $limit $span] [cluster_sinks [lrange $sorted $half end] $limit $span]
}

# levels holds {count span_um} for each level from the leaves up, and the
# last one is repeated until the port buffer drives no more than its count.
proc build_signal_tree {port levels leaf_master trunk_master} {
    set root [[$::block findBTerm $port] getNet]
    lassign [repeater_network $root] repeaters sinks
    foreach inst $repeaters {
        foreach net [output_nets_of $inst] { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
    }

    set items {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend items [list $iterm $x $y]
    }

    set level 0
    set buffers 0
    while {$level < [llength $levels] || [llength $items] > [lindex $levels end 0]} {
        lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] limit span
        set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $trunk_master}]]
        set next {}
        foreach group [cluster_sinks $items $limit [expr {round($span * $::dbu)}]] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
            set inst [drive_pins ${port}_tree_${level}_[incr buffers] $master $x $y [lmap item $group { lindex $item 0 }]]
            lappend next [list [$inst findITerm A] {*}[$inst getLocation]]
        }
        set items $next
        incr level
    }

    set pin [[$::block findBTerm $port] getBBox]
    set inst [drive_pins ${port}_tree_port [[ord::get_db] findMaster $trunk_master] \
        [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] \
        [lmap item $items { lindex $item 0 }]]
    [$inst findITerm A] connect $root
    incr buffers

    puts "cts: $port drives [llength $sinks] pins through $buffers buffers in [expr {$level + 1}] levels, [llength $repeaters] old repeaters removed"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The top of the core_clk tree stands since placement (flow/clock_top.tcl).
# Its taps take the clock pins here, and the tree builder builds the local
# trees below the taps and below the AXI clock gate, and the pix_clk tree.
source [file join $flow_dir clock_top.tcl]
set tree_nets [clock_top::attach_sinks $block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
}
lappend tree_nets [[[$block findBTerm pix_clk] getNet] getName]
detailed_placement

# Only the largest buffers and inverters. Leaves aim at 0.2 ns at the slow
# corner, which keeps the typical corner's clock pins under 0.15 ns. The
# trunks get their non-default rule at routing.
set clock_cells {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__buf_16    sky130_fd_sc_hd__inv_16
}

# Clock wires are estimated as the double-rule trunks extract at the slow
# corner (record R17): met5 runs west to east and met4 north to south. With
# 14.4% more of each, for the trunk router's longer ways, the local trees
# came out deeper and layout B34 ended 0.47 ns later once routed.
set_wire_rc -clock -h_resistance 1.68e-05 -h_capacitance 2.443e-04 -v_resistance 2.24e-04 -v_capacitance 1.615e-04

# The band along each macro's edge is blocked while the tree builder places
# its cells. The few that it still puts there, such as the leaf beside an
# SRAM clock pin, leave the band below before the tree is balanced.
# So are bands of the same width along the core's north and south edges,
# where a trunk's met5 run has corridors on one side only: on layouts B77
# and B78 the local tree below tap_4_west_5 had three drivers in the top
# three rows, and its trunks kept met5 spacing faults between them at the
# top corridors through every trunk pass.
set band_blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend band_blockages [odb::dbBlockage_create $block \
        [expr {[$box xMin] - $clock_top::band}] [expr {[$box yMin] - $clock_top::band}] \
        [expr {[$box xMax] + $clock_top::band}] [expr {[$box yMax] + $clock_top::band}]]
}
set core [$block getCoreArea]
lappend band_blockages \
    [odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - $clock_top::band}] [$core xMax] [$core yMax]] \
    [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $clock_top::band}]]
clock_tree_synthesis -buf_list $clock_cells -max_slew 0.2 -apply_ndr none -clk_nets $tree_nets
foreach blockage $band_blockages { odb::dbBlockage_destroy $blockage }

# ----------------------------------------------------------------------------
# Trunk and leaf nets apart
# ----------------------------------------------------------------------------
# Trunk nets drive repeaters alone and leaf nets drive clock pins and ports
# alone, so that each net routes on its own layers. Where the tree builder
# hung a clock gate on a trunk net, or the forwarded clock's port buffer on a
# leaf net, a copy of the net's driver takes those pins over from the same
# input, which keeps their phase and arrival.
proc split_clock_net {net pins} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set master [$driver getMaster]
    set name   [$driver getName]_split
    set copy   [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$driver getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            [$copy findITerm $pin] connect $output
        } elseif {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$copy findITerm $pin] connect [$iterm getNet]
        }
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        $pin disconnect
        $pin connect $output
    }
    set core [$::block getCoreArea]
    set x [expr {min(max([tcl::mathop::+ {*}$xs] / [llength $xs], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([tcl::mathop::+ {*}$ys] / [llength $ys], [$core yMin]), [$core yMax])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return $copy
}

# The forwarded clock's port buffer is dropped, and the port is driven by
# its own copy of the leaf driver.
set aclk_net [[$block findBTerm axi_aclk] getNet]
foreach iterm [$aclk_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set port_buffer [$iterm getInst]
    if {[is_repeater $port_buffer]} {
        set leaf [[$port_buffer findITerm A] getNet]
        puts "cts: axi_aclk taken from [$port_buffer getName] to a driver of its own"
        odb::dbInst_destroy $port_buffer
        [$block findBTerm axi_aclk] disconnect
        odb::dbNet_destroy $aclk_net
        [$block findBTerm axi_aclk] connect $leaf
        split_clock_net $leaf [list [$block findBTerm axi_aclk]]
    }
    break
}

# Repair after the tree can hang a buffer on a leaf net too, so this runs
# again after it.
proc split_mixed_clock_nets {} {
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set repeaters 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[is_tree_level [$iterm getInst]]} { incr repeaters } else { lappend sinks $iterm }
        }
        if {$repeaters && [llength $sinks]} {
            puts "cts: [llength $sinks] clock pins of trunk net [$net getName] moved to a copy of its driver"
            split_clock_net $net $sinks
        }
    }
}

split_mixed_clock_nets

# Tree buffers on the trunks keep out of a band along each macro's edge,
# where the grid's met4 stripes and met5 straps to the macro leave a trunk
# pin few free columns. On layout B26 six upper-level buffers stood 4 to
# 10 um above the top edge of win_buf1, one trunk there found no column
# for a pin, and the router, which joined that pin, left its met4 0.415 um
# from a supply stripe and a signal net beside it short of met3 spacing.
# A buffer in the band moves straight away from the edge to the first free
# place beyond it, since the legalizer put such buffers back where they stood
# when they were only moved.
set macro_band 12000
source [file join $flow_dir trunks.tcl]
proc free_place {inst x y step {xsign 0}} {
    set width [[$inst getMaster] getWidth]
    set height $::trunks::row_height
    set base [expr {$y - ($y % $height)}]
    if {$step > 0 && $base < $y} { incr base $height }
    for {set k 0} {$k < 12} {incr k} {
        set row [expr {$base + $k * $step * $height}]
        if {![info exists ::trunks::row_spans($row)]} continue
        lassign [lindex $::trunks::row_spans($row) 0] r0 r1 site orient
        foreach shift {0 2 -2 4 -4 8 -8 12 -12 16 -16 24 -24 32 -32 48 -48} {
            if {$shift * $xsign < 0} continue
            set px [expr {$r0 + (($x - $r0) / $site + $shift) * $site}]
            if {![trunks::place_free $row $px [expr {$px + $width}]]} continue
            lappend ::trunks::row_used($row) [list $px [expr {$px + $width}]]
            set ::trunks::row_used($row) [lsort -integer -index 0 $::trunks::row_used($row)]
            $inst setOrient $orient
            return [list $px $row]
        }
    }
    return {}
}
proc clear_macro_bands {band} {
    trunks::index_rows $::block
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set buffers {}
    foreach net [clock_trunk_nets {core_clk pix_clk}] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [is_repeater $inst]} { dict set buffers [$inst getName] $inst }
        }
    }
    set moved {}
    dict for {name inst} $buffers {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach macro $macros {
            lassign [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]] m0 n0 m1 n1
            set place {}
            if {$x1 > $m0 && $x0 < $m1} {
                if {$y0 >= $n1 && $y0 - $n1 < $band} { set place [free_place $inst $x0 [expr {$n1 + $band}] 1] }
                if {$y1 <= $n0 && $n0 - $y1 < $band} { set place [free_place $inst $x0 [expr {$n0 - $band - ($y1 - $y0)}] -1] }
            } elseif {$y1 > $n0 && $y0 < $n1} {
                if {$x0 >= $m1 && $x0 - $m1 < $band} { set place [free_place $inst [expr {$m1 + $band}] $y0 1 1] }
                if {$x1 <= $m0 && $m0 - $x1 < $band} { set place [free_place $inst [expr {$m0 - $band - ($x1 - $x0)}] $y0 1 -1] }
            }
            if {[llength $place]} {
                $inst setLocation {*}$place
                lappend moved [$inst getName]
                break
            }
        }
    }
    puts "cts: [llength $moved] of [dict size $buffers] trunk buffers moved out of the [expr {$band / 1000}] um band along the macros[expr {[llength $moved] ? ": [lrange $moved 0 9]" : ""}]"
}
clear_macro_bands $macro_band
detailed_placement

# SRAM clock pins join the register leaves near them, one to a leaf, while
# the leaf's clock pins stay within 0.25 ns of slew at this estimate.
clock_top::join_macro_pins $block 150000 48 0.25

# Branches below the taps and the AXI clock gate are slowed to end 0.2 ns
# before the latest at this estimate, within 50 ps. Padding to 50 ps short
# with a clkbuf_1 step (layout B45) doubled the padded branches, and the
# routed clock pins spread over 0.95 ns against 0.67 ns on layout B44
# (record R22).
estimate_parasitics -placement
lassign [clock_top::balance $block 0.05 0.4 0.2] earliest latest
puts [format "cts: core_clk clock pins %.3f to %.3f ns at the slow corner's estimate" $earliest $latest]
detailed_placement

# The test signal trees come after the clock trees, since their buffers in
# the rows first cost the clock tree 0.6 ns of insertion delay.
# Clusters of scan_en are bounded in span as well as count: with a count
# limit alone, a leaf cluster along a macro edge left 2.1 ns of slew at its
# scan enables. Upper levels drive few loads, since they span the die.
build_signal_tree scan_en   {{24 120} {6 400} {4 1000} {4 2000} {2 4000}} sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16
build_signal_tree scan_mode {{1 0} {4 4000}} sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8
puts "cts: port buffers added on [join [buffer_input_ports sky130_fd_sc_hd__buf_8]]"

detailed_placement

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# The tree is built with the slow corner alone, because with the fast
# library loaded it came out 0.3 ns later. Repair then works on both modes
# at the slow and the fast corner. Port budgets count from the mean arrival
# at the registers, so the constraints are read again once the tree stands.
set ::clock_tree_built 1
read_liberty [cell_lib fast]
read_scene_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
split_mixed_clock_nets
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew                                                  > [file join $stage_dir skew.txt]
report_clock_latency                                               > [file join $stage_dir latency.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $stage_dir electrical.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $stage_dir paths.txt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $stage_dir hold_paths.txt]
write_timing_figures [file join $stage_dir timing.txt]
report_design_area

write_db  [file join $stage_dir cts.odb]
write_def [file join $stage_dir cts.def]
