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
source [file join $flow_dir clock_top.tcl]

foreach pair $scene_modes {
    lassign $pair mode role
    read_spef -corner ${mode}_$role [file join $build_dir route $role.spef]
}

# Draws the given trunk nets again among the held others and joins what
# the drawing left. Returns the pins that found no way on the rule.
proc draw_again {nets rule} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set ::trunks [clock_trunk_nets {core_clk pix_clk}]
    set held [lmap net $::trunks { expr {$net in $nets ? [continue] : $net} }]
    pin_access
    trunks::draw $::block $nets $rule $held
    return [trunks::join_pins $::block $::trunks $::trunks::left_pins $rule]
}

# ----------------------------------------------------------------------------
# Slow trunks
# ----------------------------------------------------------------------------
# The tree builder sizes a trunk by its estimated wire, and the drawn trunk
# takes a met4 column down to each of its loads. On layout B73 the trunk
# below tap_3_west_0, which fed 17 leaf drivers from one inverter, took 2.1
# mm of met4 and 0.45 pF, and read 0.600 ns of slew at the route stage and
# 0.611 ns at sign-off, where clock nets keep 0.6 ns, when its estimate had
# been under 0.38 ns. The trunks' neighbours count: with the trunks alone
# extracted, after the trunk pass, the same trunk read 0.382 ns. So here, on
# the routed and extracted design, a trunk below the drawn top of the
# core_clk tree whose loads read more than split_slew at the slow corner is
# split: a copy of its driver, on the same input and in a free place near
# the middle of the loads that it takes, takes the loads on the far side of
# the median along the loads' longer spread, and the three nets are drawn
# again among the held others; the other nets are routed again round them
# with the balance stage's changes. A copy whose nets find no way on the
# rule is taken out again. The design is extracted again before the leaves
# are balanced. Returns the nets drawn again.
set split_slew 0.52
proc split_slow_trunks {} {
    set split {}
    set cleared 0
    foreach net $::trunks {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] < 4 || ![is_repeater [$driver getInst]]} continue
        # The drawn top of the core_clk tree keeps its own balance.
        if {[string match core_clk_top_* [[$driver getInst] getName]]} continue
        set slew [trunks::load_slew $net]
        if {$slew <= $::split_slew} continue
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set source [$input getNet]
        set points {}
        foreach iterm $loads { lappend points [list $iterm {*}[trunks::pin_point $iterm]] }
        set xs [lmap point $points { lindex $point 1 }]
        set ys [lmap point $points { lindex $point 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $points]
        lassign [trunks::pin_point $driver] dx dy
        set half [expr {[llength $sorted] / 2}]
        set low [lrange $sorted 0 $half-1]
        set high [lrange $sorted $half end]
        # The copy takes the half whose median lies further from the driver.
        set mid_low [lindex $low [expr {[llength $low] / 2}] $axis]
        set mid_high [lindex $high [expr {[llength $high] / 2}] $axis]
        set at [expr {$axis == 1 ? $dx : $dy}]
        set moved [expr {abs($mid_high - $at) >= abs($mid_low - $at) ? $high : $low}]
        # It stands near the middle of its loads, which shortens its trunk,
        # and the input net is drawn out to it.
        set mx [expr {[tcl::mathop::+ {*}[lmap point $moved { lindex $point 1 }]] / [llength $moved]}]
        set my [expr {[tcl::mathop::+ {*}[lmap point $moved { lindex $point 2 }]] / [llength $moved]}]
        if {!$cleared} {
            remove_fillers
            trunks::index_rows $::block
            set cleared 1
        }
        regsub -all {[^A-Za-z0-9_]} [$inst getName]_half _ name
        set copy [odb::dbInst_create $::block [$inst getMaster] $name]
        if {![trunks::place_near $copy $mx $my 10 100]} {
            odb::dbInst_destroy $copy
            puts "balance: [$net getName] reads [format %.3f $slew] ns and finds no place for a copy of its driver"
            continue
        }
        $copy setPlacementStatus FIRM
        set output [odb::dbNet_create $::block ${name}_net]
        $output setSigType CLOCK
        $output setNonDefaultRule [$net getNonDefaultRule]
        [$copy findITerm A] connect $source
        foreach iterm [$copy getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $output }
        }
        foreach point $moved {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $output
        }
        lappend split [list $net $output $source $copy [lmap point $moved { lindex $point 0 }]]
        puts "balance: [$net getName] reads [format %.3f $slew] ns at [llength $loads] loads, and a copy of its driver takes [llength $moved] of them"
    }
    if {![llength $split]} {
        if {$cleared} {
            filler_placement $::fill_masters
            global_connect
        }
        return {}
    }
    set segments {}
    foreach item $split { lappend segments {*}[lrange $item 0 2] }
    set segments [lsort -unique $segments]
    set rule [[lindex $segments 0] getNonDefaultRule]
    set left [draw_again $segments $rule]
    set held [lmap net $::trunks { expr {$net in $segments ? [continue] : $net} }]
    set undone {}
    foreach item $split {
        lassign $item net output source copy moved
        if {![llength [lmap pair $left { expr {[lindex $pair 0] in [list $net $output $source] ? 1 : [continue]} }]]} continue
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $output
        lappend undone $net $source
        puts "balance: the copy of [$net getName]'s driver found no way on the rule and is taken out again"
    }
    if {[llength $undone]} {
        set undone [lsort -unique $undone]
        foreach net $undone {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        set ::trunks [clock_trunk_nets {core_clk pix_clk}]
        trunks::draw $::block $undone $rule $held
        set left [trunks::join_pins $::block $::trunks $::trunks::left_pins $rule]
    }
    if {[llength $left]} {
        error "balance: [llength $left] pins of the split trunks found no way on the rule"
    }
    set kept [lmap item $split { expr {[lindex $item 0] in $undone ? [continue] : [lindex $item 1]} }]
    if {[llength $kept]} { read_routed_parasitics $::stage_dir }
    return [lsort -unique [concat $kept $undone]]
}
set split_nets [split_slow_trunks]

# ----------------------------------------------------------------------------
# Slow ribs
# ----------------------------------------------------------------------------
# A rib of the drawn top runs its met5 from its driver beside the spine to
# the inputs of its two segment drivers, which stand beside the segment's tap
# nearest the spine, so that where the outer segment lost its inner taps the
# rib runs some 1.3 mm out to the one left. The rib's driver, the largest
# clock inverter, then carries most of the run's wire while the outer
# segment driver, the same inverter, carries a short net, and the rib's slew
# at the slow corner is set by that load. A rib whose loads read more than
# rib_slew here, 50 ps inside the 0.6 ns that clock nets keep, hands part of
# its run to the outer segment: that segment driver moves towards the spine,
# into a free place near its row, by the share of the rib's drawn length
# that brings the rib's load, taken as its wire, down in the ratio of
# rib_target to its slew, and its net takes that length on. No level is added, so the rib's branches keep their place
# against the others; a repeater halfway along a rib would add one. The rib
# and the outer segment net are drawn again among the held others, a moved
# driver whose nets find no way on the rule goes back with its nets drawn
# again, and the design is extracted again before the leaves are balanced.
# Returns the nets drawn again.
set rib_slew 0.55
set rib_target 0.50
proc shorten_slow_ribs {} {
    set moved {}
    set cleared 0
    foreach inst [clock_top::cells $::block] {
        if {![string match ${clock_top::prefix}_rib_* [$inst getName]]} continue
        set rib [[clock_top::output_pin $inst] getNet]
        set slew [trunks::load_slew $rib]
        if {$slew <= $::rib_slew} continue
        lassign [trunks::pin_point [clock_top::output_pin $inst]] rx ry
        set outer ""
        set reach 0
        foreach iterm [$rib getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [trunks::pin_point $iterm] px py
            if {abs($px - $rx) > $reach} {
                set reach [expr {abs($px - $rx)}]
                set outer [$iterm getInst]
            }
        }
        if {$outer eq "" || ![string match ${clock_top::prefix}_segment_* [$outer getName]]} continue
        set length [net_length $rib]
        set cut [expr {$length * (1.0 - $::rib_target / $slew)}]
        if {$cut >= $reach} continue
        if {!$cleared} {
            remove_fillers
            trunks::index_rows $::block
            set cleared 1
        }
        lassign [$outer getLocation] ox oy
        set orient [$outer getOrient]
        set sign [expr {[lindex [trunks::pin_point [$outer findITerm A]] 0] > $rx ? -1 : 1}]
        set tx [expr {int([lindex [trunks::pin_point [$outer findITerm A]] 0] + $sign * $cut)}]
        $outer setPlacementStatus PLACED
        if {![trunks::place_near $outer $tx $oy 4 100]} {
            $outer setLocation $ox $oy
            $outer setPlacementStatus FIRM
            puts [format "balance: %s reads %.3f ns and its outer segment driver finds no place %.0f um nearer the spine" \
                [$rib getName] $slew [expr {$cut / 1000.0}]]
            continue
        }
        lappend moved [list $rib $outer $ox $oy $orient]
        puts [format "balance: %s reads %.3f ns over %.0f um of met4 and met5, and %s moves %.0f um towards the spine" \
            [$rib getName] $slew [expr {$length / 1000.0}] [$outer getName] \
            [expr {abs([lindex [$outer getLocation] 0] - $ox) / 1000.0}]]
    }
    if {![llength $moved]} {
        if {$cleared} {
            filler_placement $::fill_masters
            global_connect
        }
        return {}
    }
    set drawn [moved_nets $moved]
    set rule [[lindex $drawn 0] getNonDefaultRule]
    for {set pass 1} {1} {incr pass} {
        set left [draw_again $drawn $rule]
        set failed {}
        foreach item $moved {
            lassign $item rib outer ox oy orient
            set nets [moved_nets [list $item]]
            if {![llength [lmap pair $left { expr {[lindex $pair 0] in $nets ? 1 : [continue]} }]]} continue
            $outer setPlacementStatus PLACED
            $outer setOrient $orient
            $outer setLocation $ox $oy
            $outer setPlacementStatus FIRM
            lappend failed $item
            puts "balance: [$rib getName] finds no way on the rule with [$outer getName] moved, which goes back"
        }
        if {![llength $failed]} break
        if {$pass == 3} {
            error "balance: [llength $failed] ribs still find no way on the rule with their segment drivers back"
        }
        set moved [lmap item $moved { expr {$item in $failed ? [continue] : $item} }]
    }
    if {[llength $left]} {
        error "balance: [llength $left] pins of the ribs drawn again found no way on the rule"
    }
    read_routed_parasitics $::stage_dir
    foreach item $moved {
        lassign $item rib outer
        puts [format "balance: %s reads %.3f ns and %s %.3f ns once drawn again and extracted" [$rib getName] \
            [trunks::load_slew $rib] [[[clock_top::output_pin $outer] getNet] getName] \
            [trunks::load_slew [[clock_top::output_pin $outer] getNet]]]
    }
    return $drawn
}

# A rib's net and its outer segment's net, for each moved driver
proc moved_nets {items} {
    set nets {}
    foreach item $items {
        lassign $item rib outer
        lappend nets $rib [[clock_top::output_pin $outer] getNet]
    }
    return [lsort -unique $nets]
}

# Drawn length of a net's wires on met4 and met5, in database units
proc net_length {net} {
    set length 0
    foreach layer {met4 met5} {
        foreach box [trunks::wire_boxes $net $layer] {
            lassign $box x0 y0 x1 y1
            incr length [expr {max($x1 - $x0, $y1 - $y0)}]
        }
    }
    return $length
}


# ----------------------------------------------------------------------------
# Leaves and their arrivals
# ----------------------------------------------------------------------------
# Each leaf driver of core_clk with the earliest and latest late arrival at
# the slow corner among its clock pins
proc core_leaves {} {
    set leaves {}
    foreach root [clock_top::branch_roots $::block] {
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

# Whether the point lies on one of the pin's li1 shapes
proc on_pin_shape {iterm x y} {
    foreach item [$iterm getGeometries] {
        lassign $item layer rect
        if {[$layer getName] ne "li1"} continue
        if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} { return 1 }
    }
    return 0
}

# Whether the trunk's contacts on the given pins of inst stay on those pins
# of master, which is taken on for the test: each contact within the pin's
# outline, and its middle, where the cut lands, on one of the pin's shapes
proc keeps_contact {inst master {pins A}} {
    set contacts {}
    foreach name $pins {
        set pin [$inst findITerm $name]
        set box [$pin getBBox]
        set found 0
        foreach contact [trunks::wire_boxes [$pin getNet] li1] {
            lassign $contact x0 y0 x1 y1
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]
                && [on_pin_shape $pin [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
                lappend contacts [list $name $contact]
                set found 1
            }
        }
        if {!$found} { return 0 }
    }
    set old [$inst getMaster]
    $inst swapMaster $master
    set kept 1
    foreach item $contacts {
        lassign $item name contact
        set pin [$inst findITerm $name]
        set box [$pin getBBox]
        lassign $contact x0 y0 x1 y1
        if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y0 < [$box yMin] || $y1 > [$box yMax]
            || ![on_pin_shape $pin [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} { set kept 0 }
    }
    $inst swapMaster $old
    return $kept
}

# Latest clock pin below each branch root, by name, or with first set the
# earliest
proc branch_ends {{first 0}} {
    set ends {}
    foreach root [clock_top::branch_roots $::block] {
        set latest 0.0
        set earliest 1e9
        foreach iterm [clock_top::pins_below [[clock_top::output_pin $root] getNet]] {
            set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
            set latest [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
        }
        dict set ends [$root getName] [expr {$first ? $earliest : $latest}]
    }
    return $ends
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Leaves whose first clock pin comes more than the planned skew before the
# latest pin take the next slower driver of their family whose input pin still
# holds the trunk's contacts and which is no wider, so that the trunks keep
# their wires and only the leaf nets are routed again. A step is kept while
# the leaf's own latest pin stays within the latest and its output slew
# within 0.2 ns, which keeps the typical corner under its 150 ps. The
# inverter families are there since the tree builder's leaves include
# clkinv_16 and inv_16, which held the earliest clock pins of layout B44.
set planned_skew 0.40
set leaf_slew 0.20
set ladders {
    {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
     sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
     sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
    {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6
     sky130_fd_sc_hd__buf_4}
    {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
     sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1}
    {sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_6
     sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_2}
}

clock_top::hold $block 0
lappend split_nets {*}[shorten_slow_ribs]
clock_top::hold $block 1

set leaves [core_leaves]
lassign [spread $leaves] earliest latest
set report [open [file join $stage_dir balance.txt] w]
puts $report [format "routed   core_clk clock pins %.3f to %.3f ns, skew %.3f ns" $earliest $latest [expr {$latest - $earliest}]]

# Every branch has a delay cell of one family next to its root, set to the
# family's middle at the tree stage, whose pins share their places, so that
# a swap within the family changes no wire. Each round times every branch
# with that cell at each master of the family, takes as the common end the
# latest of the branches' earliest possible ends, so that the latest branch
# is made earlier where it can be, and gives each branch the master that
# ends it nearest to that end, never later. Moved to the latest end with
# 50 ps over it allowed, the padded branches of layout B39 ended 47 ps
# after the latest and left the skew 54 ps wider. The common end is never
# later than the skew target after the earliest clock pin, since a later
# end only costs setup margin: on layout B66 one padded branch could end no
# earlier than 4.18 ns, 0.91 ns after the earliest pin, and the branches
# padded towards it launched every path that failed setup. The stage aims
# 0.05 ns inside the 0.6 ns target, since sign-off read layout B67's clock
# pins at 3.271 to 4.184 ns where this stage's extraction read 3.311 to
# 4.180 ns.
set skew_target 0.55
clock_top::hold $block 0
set chains {}
set options {}
dict for {name end} [branch_ends] {
    set cell [$block findInst ${name}_delay1]
    if {$cell eq "NULL" || [[$cell getMaster] getName] ni $clock_top::delay_cells} continue
    dict set chains $name $cell
    set usable {}
    foreach master $clock_top::delay_cells {
        set master [[ord::get_db] findMaster $master]
        if {$master eq [$cell getMaster] || [keeps_contact $cell $master {A X}]} { lappend usable $master }
    }
    dict set options $name $usable
    set original($name) [$cell getMaster]
}
set moved {}
for {set round 1} {$round <= 3} {incr round} {
    set current {}
    dict for {name cell} $chains { dict set current $name [$cell getMaster] }
    set ends {}
    set fixed {}
    for {set k 0} {$k < [llength $clock_top::delay_cells]} {incr k} {
        set tried {}
        dict for {name usable} $options {
            if {$k >= [llength $usable]} continue
            [dict get $chains $name] swapMaster [lindex $usable $k]
            lappend tried $name
        }
        if {![llength $tried]} break
        set timed [branch_ends]
        foreach name $tried { dict set ends $name $k [dict get $timed $name] }
        dict for {name end} $timed {
            if {![dict exists $chains $name]} { dict set fixed $name $end }
        }
    }
    set target [tcl::mathfunc::max {*}[dict values $fixed] \
        {*}[lmap {name timed} $ends { tcl::mathfunc::min {*}[dict values $timed] }]]
    set target [expr {min($target, $earliest + $skew_target)}]
    set changed 0
    dict for {name timed} $ends {
        set best_k ""
        dict for {k end} $timed {
            if {$best_k eq "" || ($end <= $target + 1e-4 && ($best_end > $target + 1e-4 || $end > $best_end))
                || ($end > $target + 1e-4 && $best_end > $target + 1e-4 && $end < $best_end)} {
                set best_k $k
                set best_end $end
            }
        }
        set master [lindex [dict get $options $name] $best_k]
        [dict get $chains $name] swapMaster $master
        if {$master ne [dict get $current $name]} { incr changed }
        if {$master ne $original($name)} { dict set moved $name 1 } else { dict unset moved $name }
    }
    set after [branch_ends]
    set leaves [core_leaves]
    lassign [spread $leaves] earliest latest
    puts $report [format "taps     round %d: %d of %d delay cells changed towards %.3f ns, branches end %.3f to %.3f ns, clock pins %.3f to %.3f ns, skew %.3f ns" \
        $round $changed [dict size $chains] $target [tcl::mathfunc::min {*}[dict values $after]] \
        [tcl::mathfunc::max {*}[dict values $after]] $earliest $latest [expr {$latest - $earliest}]]
    if {!$changed} break
}
puts $report [format "taps     %d of %d branches with delay cells on another master than at the tree stage" [dict size $moved] [dict size $chains]]

# A padded branch that still ends past the common end with the fastest cell
# of its family gives up its delay: a single delay cell takes the clock
# buffer of the ladder below in its place where the branch then ends within
# the common end, and else the chain goes, where the branch's first clock
# pin then still comes no earlier than the earliest clock pin, and the tap
# takes the segment net. The trunks that touch the changed cells are drawn
# again among the others, held as they are. The family's fastest cell ahead
# of tap_3_east_7 of layout B67 took 0.66 ns at the slow corner, and that
# branch ended 0.27 ns past the skew target after the earliest clock pin;
# the tree stage had put it 0.12 ns before the latest branch. The buffer
# keeps some of the delay, since every path into a branch made earlier loses
# that much setup margin: removing the chain ahead of tap_3_west_0 on layout
# B72 took 0.65 ns from its branch and left 65 endpoints below it short by
# up to 0.195 ns.
set ends [branch_ends]
set firsts [branch_ends 1]
set cap [expr {$earliest + $skew_target}]
set bypassed {}
set short_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set shortened {}
dict for {name cell} $chains {
    set end [dict get $ends $name]
    if {$end <= $cap + 1e-4} continue
    set tap [$block findInst $name]
    set input [clock_top::clock_input $tap]
    set last $cell
    for {set k 2} {[$block findInst ${name}_delay$k] ne "NULL"} {incr k} { set last [$block findInst ${name}_delay$k] }
    set chain_delay [expr {[get_property [sta::find_pin [$input getName]] arrival_max_rise]
        - [get_property [sta::find_pin [[$last findITerm A] getName]] arrival_max_rise]}]
    set segment [[$last findITerm A] getNet]
    if {$last eq $cell} {
        set old_master [$cell getMaster]
        $cell swapMaster $short_cell
        set short_end [dict get [branch_ends] $name]
        if {$short_end <= $cap + 1e-4 && [dict get [branch_ends 1] $name] >= $earliest} {
            dict unset chains $name
            dict unset moved $name
            dict set shortened $name [list $segment [[$cell findITerm X] getNet]]
            set short_original($name) $old_master
            puts $report [format "chains   %s: delay cell of %.3f ns made a clock buffer, branch ended %.3f ns, %.3f ns before routing" \
                $name $chain_delay $end $short_end]
            continue
        }
        $cell swapMaster $old_master
    }
    if {[dict get $firsts $name] - $chain_delay < $earliest} continue
    clock_top::set_rung $block $tap [list [[$tap getMaster] getName] {chain}] [list [[$tap getMaster] getName] {}]
    dict unset chains $name
    dict unset moved $name
    dict set bypassed $name $segment
    puts $report [format "chains   %s: delay cells of %.3f ns removed, branch ended %.3f ns" $name $chain_delay $end]
}

# A branch whose first clock pin comes more than the skew target before the
# latest clock pin takes a cell ahead of its root, in a free place of a row
# beside the root, and the root's old net and the new one are drawn as
# trunks among the others. The ladders above only move branches that the
# tree stage padded, and on layout B67, once two padded branches had lost
# their delay cells, the earliest clock pins lay below the AXI clock gate and
# five taps without delay cells, 0.60 to 0.74 ns before the latest. Each
# rung of the ladder below, a clock buffer and the delay cells (0.45 to 0.66
# ns for the fastest ahead of B67's taps), is timed on every such branch at
# once, before the new nets have wires, and each branch takes the first rung
# that brings its first clock pin within the skew target of the latest pin
# while it ends 20 ps or more before that pin, else the rung that brings it
# nearest while it ends so; a branch that no rung keeps within the latest
# pin takes none.
set insert_ladder {
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}
set ends [branch_ends]
set firsts [branch_ends 1]
set latest_end [tcl::mathfunc::max {*}[dict values $ends]]
set inserted {}
remove_fillers
trunks::index_rows $block
foreach root [clock_top::branch_roots $block] {
    set name [$root getName]
    if {[dict exists $chains $name] || [dict exists $bypassed $name] || [dict exists $shortened $name]} continue
    if {[dict get $firsts $name] >= $latest_end - $skew_target} continue
    set input [clock_top::clock_input $root]
    set source [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $insert_ladder end]] ${name}_delay1]
    if {![trunks::place_beside $cell A $input 0 {} 30000] && ![trunks::place_near $cell {*}[$root getLocation]]} {
        odb::dbInst_destroy $cell
        continue
    }
    $cell setPlacementStatus FIRM
    set net [odb::dbNet_create $block ${name}_delay1_net]
    $net setSigType CLOCK
    $net setNonDefaultRule [$source getNonDefaultRule]
    [$cell findITerm A] connect $source
    $input disconnect
    $input connect $net
    [$cell findITerm X] connect $net
    dict set inserted $name [list $cell $source $net [dict get $firsts $name] [dict get $ends $name]]
}
set timed {}
foreach master $insert_ladder {
    dict for {name item} $inserted { [lindex $item 0] swapMaster [[ord::get_db] findMaster $master] }
    set rung_ends [branch_ends]
    set rung_firsts [branch_ends 1]
    dict for {name item} $inserted {
        dict lappend timed $name [list $master [dict get $rung_firsts $name] [dict get $rung_ends $name]]
    }
}
set floor [expr {$latest_end - $skew_target}]
dict for {name item} $inserted {
    lassign $item cell source net first end
    set choice ""
    foreach rung [dict get $timed $name] {
        lassign $rung master rung_first rung_end
        if {$rung_end > $latest_end - 0.02} continue
        if {$rung_first >= $floor} {
            set choice $rung
            break
        }
        if {$choice eq "" || $rung_first > [lindex $choice 1]} { set choice $rung }
    }
    if {$choice eq ""} {
        set root [$block findInst $name]
        set input [clock_top::clock_input $root]
        $input disconnect
        $input connect $source
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        dict unset inserted $name
        continue
    }
    lassign $choice master rung_first rung_end
    $cell swapMaster [[ord::get_db] findMaster $master]
    dict set inserted $name [list $source $net]
    puts $report [format "chains   %s: %s added, branch from %.3f to %.3f ns, %.3f to %.3f ns before routing" \
        $name [string range $master 17 end] $first $end $rung_first $rung_end]
}

if {[dict size $bypassed] || [dict size $inserted] || [dict size $shortened]} {
    set segments [lsort -unique [concat [dict values $bypassed] {*}[dict values $inserted] {*}[dict values $shortened]]]
    foreach net $segments {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set trunks [clock_trunk_nets {core_clk pix_clk}]
    set held [lmap net $trunks { expr {$net in $segments ? [continue] : $net} }]
    set trunk_rule [[lindex $segments 0] getNonDefaultRule]
    pin_access
    trunks::draw $block $segments $trunk_rule $held
    set left [trunks::join_pins $block $trunks $::trunks::left_pins $trunk_rule]
    # An added cell whose pins found no way on the rule is taken out again,
    # and the nets are drawn once more.
    set undone {}
    set restored_chains {}
    foreach item $left {
        lassign $item net pin
        dict for {name nets} $inserted {
            if {$net in $nets} { dict set undone $name $nets }
        }
        dict for {name nets} $shortened {
            if {$net in $nets} { dict set restored_chains $name $nets }
        }
    }
    # A delay cell made a clock buffer whose nets found no way takes its
    # master back, and its nets are drawn once more.
    dict for {name nets} $restored_chains {
        [$block findInst ${name}_delay1] swapMaster $short_original($name)
        puts $report "chains   $name: the clock buffer found no way on the rule and the delay cell comes back"
    }
    if {[dict size $undone] || [dict size $restored_chains]} {
        dict for {name nets} $undone {
            lassign $nets source net
            set input [clock_top::clock_input [$block findInst $name]]
            $input disconnect
            $input connect $source
            odb::dbInst_destroy [$block findInst ${name}_delay1]
            odb::dbNet_destroy $net
            dict unset inserted $name
            puts $report "chains   $name: the added cell found no way on the rule and is taken out again"
        }
        set segments [lsort -unique [concat [dict values $bypassed] {*}[dict values $inserted] {*}[dict values $shortened] \
            [lmap nets [dict values $undone] { lindex $nets 0 }]]]
        foreach net $segments {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        set trunks [clock_trunk_nets {core_clk pix_clk}]
        set held [lmap net $trunks { expr {$net in $segments ? [continue] : $net} }]
        pin_access
        trunks::draw $block $segments $trunk_rule $held
        set left [trunks::join_pins $block $trunks $::trunks::left_pins $trunk_rule]
    }
    if {[llength $left]} {
        error "balance: [llength $left] pins of the trunks drawn again found no way on the rule"
    }
    set leaves [core_leaves]
    lassign [spread $leaves] earliest latest
    puts $report [format "chains   %d branches without their delay cells, %d with a clock buffer for them, %d with a new cell, clock pins %.3f to %.3f ns, skew %.3f ns, trunks drawn again not yet extracted" \
        [dict size $bypassed] [dict size $shortened] [dict size $inserted] $earliest $latest [expr {$latest - $earliest}]]
}

# Branches that still end more than 50 ps before the latest, most of them
# without a delay cell, take the next weaker root of the same family whose
# input and output pins hold the trunks' contacts, while the branch ends
# within the latest and the root's output slew stays within 0.4 ns, the
# tree stage's limit. On layout B44 the earliest clock pins lay below taps
# without delay cells, 0.64 ns before the latest.
set root_ladders {
    {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
    {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}
set root_slew 0.40
set root_originals {}
set root_done {}
for {set round 1} {$round <= 3} {incr round} {
    set ends [branch_ends]
    set target [tcl::mathfunc::max {*}[dict values $ends]]
    set candidates {}
    dict for {name end} $ends {
        if {$target - $end <= 0.05 || [dict exists $root_done $name]} continue
        set root [$block findInst $name]
        set old [$root getMaster]
        set pins [expr {[$root findITerm CLK] ne "NULL" ? {CLK GCLK} : {A X}}]
        set next ""
        foreach ladder $root_ladders {
            set at [lsearch -exact $ladder [$old getName]]
            if {$at < 0} continue
            foreach master [lrange $ladder [expr {$at + 1}] end] {
                set master [[ord::get_db] findMaster $master]
                if {[$master getWidth] <= [$old getWidth] && [keeps_contact $root $master $pins]} {
                    set next $master
                    break
                }
            }
        }
        if {$next eq ""} {
            dict set root_done $name 1
            continue
        }
        lappend candidates [list $root $old $next]
    }
    if {![llength $candidates]} break
    foreach item $candidates {
        lassign $item root old master
        $root swapMaster $master
    }
    set timed [branch_ends]
    set kept 0
    foreach item $candidates {
        lassign $item root old master
        set slew [get_property [sta::find_pin [[clock_top::output_pin $root] getName]] slew_max]
        if {[dict get $timed [$root getName]] > $target || $slew > $root_slew} {
            $root swapMaster $old
            dict set root_done [$root getName] 1
            continue
        }
        if {![dict exists $root_originals [$root getName]]} { dict set root_originals [$root getName] $old }
        incr kept
    }
    set leaves [core_leaves]
    lassign [spread $leaves] earliest latest
    puts $report [format "roots    round %d: %d of %d early branch roots take a weaker master, clock pins %.3f to %.3f ns, skew %.3f ns" \
        $round $kept [llength $candidates] $earliest $latest [expr {$latest - $earliest}]]
}
set leaves [core_leaves]
lassign [spread $leaves] earliest latest

set swapped {}
set originals {}
set done {}
for {set round 1} {$round <= 6} {incr round} {
    set candidates {}
    dict for {name figures} $leaves {
        lassign $figures net early late
        if {$latest - $early <= $planned_skew || [dict exists $done $name]} continue
        set driver [leaf_driver $net]
        if {$driver eq ""} continue
        set old [$driver getMaster]
        set next ""
        set ladder {}
        foreach family $ladders {
            if {[$old getName] in $family} { set ladder $family }
        }
        foreach master [lrange $ladder [expr {[lsearch -exact $ladder [$old getName]] + 1}] end] {
            set master [[ord::get_db] findMaster $master]
            if {[$master getWidth] <= [$old getWidth] && [keeps_contact $driver $master]} {
                set next $master
                break
            }
        }
        if {$next eq ""} {
            dict set done $name 1
            continue
        }
        lappend candidates [list $driver $old $next $name]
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
        set slew [get_property [sta::find_pin [[clock_top::output_pin $driver] getName]] slew_max]
        if {$late > $latest || $slew > $leaf_slew} {
            $driver swapMaster $old
            dict set done $name 1
            continue
        }
        dict set swapped [$driver getName] $net
        if {![dict exists $originals [$driver getName]]} { dict set originals [$driver getName] $old }
        incr kept
    }
    set leaves [core_leaves]
    puts "balance: round $round, $kept of [llength $candidates] early leaves take a slower driver"
}

# A weaker leaf or another delay cell has other gate area on its trunk, which
# can break the antenna rule there: the cells on such a trunk take their
# masters back.
set report_file [file join $stage_dir antenna_swaps.rpt]
if {[check_antennas -report_file $report_file] > 0} {
    set channel [open $report_file r]
    set faulty {}
    foreach {- name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] { dict set faulty $name 1 }
    close $channel
    set restored 0
    dict for {name net} $swapped {
        set driver [$block findInst $name]
        set trunk [[$driver findITerm A] getNet]
        if {![dict exists $faulty [$trunk getName]]} continue
        $driver swapMaster [dict get $originals $name]
        dict unset swapped $name
        incr restored
    }
    dict for {name cell} $chains {
        if {![dict exists $faulty [[[$cell findITerm A] getNet] getName]]} continue
        if {[$cell getMaster] eq $original($name)} continue
        $cell swapMaster $original($name)
        incr restored
    }
    dict for {name master} $root_originals {
        set root [$block findInst $name]
        if {![dict exists $faulty [[[clock_top::clock_input $root] getNet] getName]]} continue
        $root swapMaster $master
        incr restored
    }
    puts "balance: $restored cells take their masters back on [dict size $faulty] nets with antenna faults"
    set leaves [core_leaves]
}

clock_top::hold $block 1
lassign [spread $leaves] earliest latest
puts $report [format "balanced core_clk clock pins %.3f to %.3f ns, skew %.3f ns, %d leaf drivers changed, before routing" \
    $earliest $latest [expr {$latest - $earliest}] [dict size $swapped]]

# ----------------------------------------------------------------------------
# Routing of the changed leaf nets
# ----------------------------------------------------------------------------
if {[dict size $swapped] || [dict size $bypassed] || [dict size $inserted] || [dict size $shortened] || [llength $split_nets]} {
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
