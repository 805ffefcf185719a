# ----------------------------------------------------------------------------
# trunks.tcl - clock trunk wires on met4 columns and met5 corridors
# ----------------------------------------------------------------------------

# Each trunk net gets its wire here, before the router sees it. Horizontal
# runs lie on met5 corridors, vertical runs on met4 columns, at the trunk
# rule's width, and each pin gets a via stack up to its column. Corridors
# and columns keep twice the spacing from the supply straps, the macros and
# the other trunk nets by construction. The router then joins the pieces
# and mends what it must.

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Columns are every other met4 track, 1.84 um apart, so that neighbouring
# columns keep the doubled spacing even beside a via pad. Corridors are the
# met5 tracks that keep the doubled spacing from every met5 supply shape.
namespace eval trunks {
    variable column_pitch 1840
    variable column_start 460
    variable row_pitch    3400
    variable row_start    1700

    # Half widths of the trunk rule, via pads and doubled spacings (dbu)
    variable met4_half    300
    variable met5_half    1600
    variable pad4_half    590
    variable met4_space   600
    variable met5_space   3200
    variable via_cost     10000
    variable reach        40000
    variable off_point_cost 20000
    variable other_point_cost 2000
    variable port_inset   1200
    variable port_step    3400
    variable edge_margin  1500
    variable met3_space   300
    variable stack_half   250
    variable cell_edge    600
    variable detour_allowance 100000
    variable join_reach   20000
    # Stacks on the 5 nm manufacturing grid, for the stages that hold the
    # trunks while the router routes the other nets (balance and ECO)
    variable grid_snap    0
    # A pin whose way to the net is a single node on its own input column
    # adds nothing to the net's tree; where this is set, the next pin is
    # joined to the tree drawn so far rather than taken for a new root. The
    # route stage leaves it unset, since its router joins what the drawing
    # drops; the balance stage and the ECO set it.
    variable keep_tree    0

    # Closures are {lo hi owner kind}: kind s for supplies and macros, r for
    # a pin's reserved way up and w for a drawn wire
    variable claim_kind   s
}

proc trunks::overlaps {intervals lo hi owner} {
    foreach interval $intervals {
        lassign $interval a b who
        if {$who == $owner && $owner >= 0} continue
        if {$a < $hi && $b > $lo} { return 1 }
    }
    return 0
}

proc trunks::column_x {c} { expr {$::trunks::column_start + $c * $::trunks::column_pitch} }
proc trunks::row_y {r}    { expr {$::trunks::row_start + $r * $::trunks::row_pitch} }

proc trunks::build_grid {block} {
    variable column_pitch
    variable row_pitch
    variable columns
    variable rows
    variable column_block
    variable row_block
    variable met4_half
    variable met5_half
    variable pad4_half
    variable met4_space
    variable met5_space
    array unset column_block
    array unset row_block
    array unset ::trunks::met3_block

    # Columns and corridors reach into the die's margin, where the ports
    # are.
    set core [$block getCoreArea]
    set die  [$block getDieArea]
    set margin 2000
    set columns {}
    for {set c 0} {[column_x $c] < [$die xMax] - $margin} {incr c} {
        if {[column_x $c] > [$die xMin] + $margin} { lappend columns $c; set column_block($c) {} }
    }
    set rows {}
    for {set r 0} {[row_y $r] < [$die yMax] - $margin - $met5_half} {incr r} {
        if {[row_y $r] > [$die yMin] + $margin + $met5_half} { lappend rows $r; set row_block($r) {} }
    }

    # Supply shapes. A column is closed beside a met4 shape so that a via pad
    # on it keeps the doubled spacing, and a corridor beside a met5 shape so
    # that a trunk of the rule's width does.
    set reach4 [expr {$pad4_half + $met4_space}]
    set reach5 [expr {$met5_half + $met5_space}]
    foreach name {VPWR VGND} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set boxes {}
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    foreach via_box [$via getBoxes] {
                        lassign [$box getViaXY] vx vy
                        lappend boxes [list [[$via_box getTechLayer] getName] [expr {$vx + [$via_box xMin]}] \
                            [expr {$vy + [$via_box yMin]}] [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
                    }
                } else {
                    set boxes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
                foreach shape $boxes {
                    lassign $shape layer x0 y0 x1 y1
                    if {$layer eq "met3"} {
                        met3_close $x0 $y0 $x1 $y1 -1
                    } elseif {$layer eq "met4"} {
                        close_columns [expr {$x0 - $reach4}] [expr {$x1 + $reach4}] [expr {$y0 - $reach4}] [expr {$y1 + $reach4}] -1
                    } elseif {$layer eq "met5"} {
                        close_rows [expr {$y0 - $reach5}] [expr {$y1 + $reach5}] [expr {$x0 - $reach5}] [expr {$x1 + $reach5}] -1
                    }
                }
            }
        }
    }

    # Corridors are every other met5 track, 6.8 um apart, so that two
    # trunks can run side by side in each band between two straps. The
    # parity with more free length is kept.
    set core_width [expr {[$die xMax] - [$die xMin]}]
    foreach parity {0 1} {
        set free($parity) 0
        foreach r $rows {
            if {$r % 2 != $parity} continue
            set closed 0
            foreach interval $row_block($r) {
                lassign $interval a b
                set closed [expr {$closed + max(0, min($b, [$die xMax]) - max($a, [$die xMin]))}]
            }
            set free($parity) [expr {$free($parity) + max(0, $core_width - $closed)}]
        }
    }
    set parity [expr {$free(0) >= $free(1) ? 0 : 1}]
    if {[info exists ::env(TRUNKS_PARITY)]} { set parity $::env(TRUNKS_PARITY) }
    puts "trunks: free corridor length [expr {$free(0) / 1000}] um at parity 0, [expr {$free(1) / 1000}] um at parity 1"
    set kept {}
    foreach r $rows {
        if {$r % 2 == $parity} { lappend kept $r } else { unset row_block($r) }
    }
    set rows $kept

    # Macros hold pins and obstructions on met1 to met4 up to their outline.
    # Corridors over them carry nothing but trunks, so the search prefers
    # them to those over the rows, which the pins need.
    variable over_macro
    array unset over_macro
    foreach r $rows { set over_macro($r) {} }
    set keep 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach r $rows {
            if {[row_y $r] > [$box yMin] && [row_y $r] < [$box yMax]} {
                lappend over_macro($r) [list [$box xMin] [$box xMax] -2]
            }
        }
        close_columns [expr {[$box xMin] - $keep - $reach4}] [expr {[$box xMax] + $keep + $reach4}] \
            [expr {[$box yMin] - $keep - $reach4}] [expr {[$box yMax] + $keep + $reach4}] -1
    }
    puts "trunks: [llength $columns] met4 columns, [llength $rows] met5 corridors of parity $parity"
}

# met3 shapes that pin steps keep their spacing from, in bands of 5 um:
# the supplies' via pads under the met4 straps and the steps of other nets
proc trunks::met3_close {x0 y0 x1 y1 owner} {
    for {set b [expr {$y0 / 5000}]} {$b <= $y1 / 5000} {incr b} {
        lappend ::trunks::met3_block($b) [list $x0 $y0 $x1 $y1 $owner]
    }
}

proc trunks::met3_free {x0 y0 x1 y1 owner} {
    set space $::trunks::met3_space
    for {set b [expr {($y0 - $space) / 5000}]} {$b <= ($y1 + $space) / 5000} {incr b} {
        if {![info exists ::trunks::met3_block($b)]} continue
        foreach box $::trunks::met3_block($b) {
            lassign $box a0 b0 a1 b1 who
            if {$who == $owner && $owner >= 0} continue
            if {$a0 < $x1 + $space && $a1 > $x0 - $space && $b0 < $y1 + $space && $b1 > $y0 - $space} { return 0 }
        }
    }
    return 1
}

# The ends of a pin's met3 step from x to its column at xc, which is at
# least 0.6 um long, so that the pads have their least area. A short step
# is centred on the 5 nm manufacturing grid: a step from an access point at
# an odd multiple of 5 nm, redrawn in the balance stage on layout B73's
# routed design, stood 2 nm off the grid.
proc trunks::step_span {x xc} {
    set x0 [expr {min($x, $xc)}]
    set x1 [expr {max($x, $xc)}]
    if {$x1 - $x0 < 600} {
        set middle [expr {($x0 + $x1) / 2 / 5 * 5}]
        set low [expr {min($middle - 300, $x0 / 5 * 5)}]
        set x1 [expr {max($low + 600, $x1)}]
        set x0 $low
    }
    list $x0 $x1
}

# The met3 extent of a pin's step to its column, via pads included
proc trunks::step_box {x xc y} {
    lassign [step_span $x $xc] x0 x1
    list [expr {$x0 - 200}] [expr {$y - 200}] [expr {$x1 + 200}] [expr {$y + 200}]
}

# Close columns whose centre lies inside (x0, x1), over y0 to y1
proc trunks::close_columns {x0 x1 y0 y1 owner} {
    variable column_block
    set first [expr {int(ceil(double($x0 - $::trunks::column_start) / $::trunks::column_pitch))}]
    for {set c $first} {[column_x $c] < $x1} {incr c} {
        if {[info exists column_block($c)]} { lappend column_block($c) [list $y0 $y1 $owner $::trunks::claim_kind] }
    }
}

proc trunks::close_rows {y0 y1 x0 x1 owner} {
    variable row_block
    set first [expr {int(ceil(double($y0 - $::trunks::row_start) / $::trunks::row_pitch))}]
    for {set r $first} {[row_y $r] < $y1} {incr r} {
        if {[info exists row_block($r)]} { lappend row_block($r) [list $x0 $x1 $owner $::trunks::claim_kind] }
    }
}

# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------
# Nodes are {c r layer}. A pin enters the grid from its met4 end through a
# column piece to a corridor above or below it.
proc trunks::pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Ways up from a pin: {x y layer lo hi cost} for a via stack at y and at x
# from lo to hi, for a cell pin on li1, or for a port on its own layer. A
# stack on li1 needs a shape that holds the 0.17 um contact, and a port's
# stack stays off the die's edge. The cost counts against the choice.
proc trunks::pin_stacks {object} {
    set points {}
    if {[string match *dbBTerm* $object]} {
        # A port's stack stands inside the die, a little in from its edge,
        # and a lead on the port's layer joins it to the pin.
        set die [[ord::get_db_block] getDieArea]
        set inset $::trunks::port_inset
        foreach pin [$object getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box yMax] >= [$die yMax]} {
                    set x $cx; set y [expr {[$die yMax] - $inset}]
                } elseif {[$box yMin] <= [$die yMin]} {
                    set x $cx; set y [expr {[$die yMin] + $inset}]
                } elseif {[$box xMin] <= [$die xMin]} {
                    set x [expr {[$die xMin] + $inset}]; set y $cy
                } else {
                    set x [expr {[$die xMax] - $inset}]; set y $cy
                }
                set ::trunks::lead($object) [list $layer $cx $cy $x $y default]
                lappend points [list $x $y $layer $x $x 0]
            }
        }
        return $points
    }
    # A cell pin's stack stands on an access point of the router's pin
    # access, which keeps the contact clear of the cell's own shapes: the
    # preferred point first, then the pin's other points away from the
    # cell's sides, where a neighbour's shapes may stand. Their points count
    # from the cell's origin, with its orientation applied. Stacks placed
    # anywhere on the pin's li1 shapes broke the contact and met1 spacing
    # at 64 places of one layout, and the router then routed those trunks
    # again off their rule. Those places remain as the last choice.
    set box [$object getBBox]
    lassign [[$object getInst] getLocation] ox oy
    set mpins [[$object getMTerm] getMPins]
    set seen {}
    foreach {penalty list} [list 0 [$object getPrefAccessPoints] $::trunks::other_point_cost [$object getAccessPoints]] {
        foreach point $list {
            if {[[$point getLayer] getName] ne "li1" || [$point getMPin] ni $mpins} continue
            lassign [$point getPoint] px py
            set x [expr {$ox + $px}]
            set y [expr {$oy + $py}]
            if {$::trunks::grid_snap} {
                set x [expr {($x + 2) / 5 * 5}]
                set y [expr {($y + 2) / 5 * 5}]
            }
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            if {$penalty > 0 && ($x - $ox < $::trunks::cell_edge || $ox + [[[$object getInst] getMaster] getWidth] - $x < $::trunks::cell_edge)} continue
            if {[dict exists $seen "$x $y"]} continue
            dict set seen "$x $y" 1
            lappend points [list $x $y li1 $x $x $penalty]
        }
    }
    set transform [[$object getInst] getTransform]
    foreach pin [[$object getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] ne "li1"} continue
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            if {[$rect dx] < 170 || [$rect dy] < 170} continue
            set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
            set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
            if {$::trunks::grid_snap} {
                set x [expr {$x / 5 * 5}]
                set y [expr {$y / 5 * 5}]
            }
            lappend points [list $x $y li1 [expr {[$rect xMin] + 85}] [expr {[$rect xMax] - 85}] $::trunks::off_point_cost]
        }
    }
    return $points
}

proc trunks::entries {px py owner {foot ""}} {
    variable column_block
    variable row_block
    variable reach
    variable met4_half
    variable pad4_half
    set found {}
    set near [expr {int(round(double($px - $::trunks::column_start) / $::trunks::column_pitch))}]
    set choices [lmap offset {0 -1 1 -2 2 -3 3} { expr {$near + $offset} }]
    if {$foot ne ""} { set choices [linsert [lsearch -all -inline -not $choices $foot] 0 $foot] }
    foreach c $choices {
        if {[llength $found] && $c != $foot} break
        if {![info exists column_block($c)]} continue
        set x [column_x $c]
        set below [expr {int(floor(double($py - $::trunks::row_start) / $::trunks::row_pitch))}]
        set candidates {}
        for {set k 0} {$k < 12} {incr k} { lappend candidates [expr {$below - $k}] [expr {$below + 1 + $k}] }
        foreach r $candidates {
            if {![info exists row_block($r)]} continue
            set y [row_y $r]
            if {abs($y - $py) > $reach} continue
            set lo [expr {min($y, $py) - $pad4_half}]
            set hi [expr {max($y, $py) + $pad4_half}]
            if {[overlaps $column_block($c) $lo $hi $owner]} continue
            if {[overlaps $row_block($r) $x $x $owner]} continue
            lappend found [list [list $c $r 4] [expr {abs($y - $py) + 2 * abs($x - $px)}]]
        }
    }
    return $found
}

# Binary heap of {cost node}
proc trunks::heap_push {heap_name item} {
    upvar $heap_name heap
    lappend heap $item
    set i [expr {[llength $heap] - 1}]
    while {$i > 0} {
        set parent [expr {($i - 1) / 2}]
        if {[lindex $heap $parent 0] <= [lindex $heap $i 0]} break
        set swap [lindex $heap $parent]
        lset heap $parent [lindex $heap $i]
        lset heap $i $swap
        set i $parent
    }
}

proc trunks::heap_pop {heap_name} {
    upvar $heap_name heap
    set top [lindex $heap 0]
    set last [lindex $heap end]
    set heap [lreplace $heap end end]
    set n [llength $heap]
    if {$n == 0} { return $top }
    lset heap 0 $last
    set i 0
    while 1 {
        set left [expr {2 * $i + 1}]
        set right [expr {$left + 1}]
        set best $i
        if {$left < $n && [lindex $heap $left 0] < [lindex $heap $best 0]} { set best $left }
        if {$right < $n && [lindex $heap $right 0] < [lindex $heap $best 0]} { set best $right }
        if {$best == $i} break
        set swap [lindex $heap $best]
        lset heap $best [lindex $heap $i]
        lset heap $i $swap
        set i $best
    }
    return $top
}

# Met4 islands of a net's input pins: the met4 column pieces that join an
# input pin to its corridor, {lo hi} a column, with a via pad's room. Until
# met5 is made, the gate of such a pin carries every via4 on its island, so
# the net's other ways may neither start from nor run along them. Two via4
# cuts over one delay cell's gate of 0.213 um2 give a ratio of 6.01, where
# 6.00 is allowed. The faults of that kind on layouts B67 to B69 lay on met4
# that the router drew where it joined the trunks, off the grid, which the
# trunk pass cures with diodes (flow/route.tcl).
proc trunks::on_island {c lo hi} {
    variable islands
    if {![info exists islands($c)]} { return 0 }
    set pad [expr {$::trunks::pad4_half + $::trunks::met4_space}]
    foreach span $islands($c) {
        lassign $span a b
        if {$lo - $pad < $b && $hi + $pad > $a} { return 1 }
    }
    return 0
}

# Cheapest way from the tree's nodes (or first entries) to one of the
# targets, inside the window {c0 c1 r0 r1}. Returns {node ...} from the
# target back to a source, or an empty list.
proc trunks::search {sources targets window owner} {
    variable column_block
    variable row_block
    variable over_macro
    set row_cost [expr {$::trunks::column_pitch * 3 / 2}]
    variable column_pitch
    variable via_cost
    variable pad4_half
    lassign $window c0 c1 r0 r1
    set heap {}
    foreach {node cost} $sources {
        set best($node) $cost
        set from($node) ""
        heap_push heap [list $cost $node]
    }
    foreach {node cost} $targets { set goal($node) $cost }
    set ::trunks::searched 0
    while {[llength $heap]} {
        incr ::trunks::searched
        lassign [heap_pop heap] cost node
        if {$cost > $best($node)} continue
        if {[info exists goal($node)]} {
            set path {}
            while {$node ne ""} {
                lappend path $node
                set node $from($node)
            }
            return $path
        }
        lassign $node c r layer
        set x [column_x $c]
        set y [row_y $r]
        set moves {}
        if {$layer == 5} {
            foreach dc {-1 1} {
                set nc [expr {$c + $dc}]
                if {$nc < $c0 || $nc > $c1} continue
                set nx [column_x $nc]
                if {[overlaps $row_block($r) [expr {min($x, $nx)}] [expr {max($x, $nx)}] $owner]} continue
                set step [expr {[overlaps $over_macro($r) $x $nx -1] ? $column_pitch : $row_cost}]
                lappend moves [list $nc $r 5] $step
            }
            if {[info exists column_block($c)]
                    && ![overlaps $column_block($c) [expr {$y - $pad4_half}] [expr {$y + $pad4_half}] $owner]
                    && ([info exists goal([list $c $r 4])] || ![on_island $c $y $y])} {
                lappend moves [list $c $r 4] $via_cost
            }
        } else {
            foreach dr {-2 2} {
                set nr [expr {$r + $dr}]
                if {$nr < $r0 || $nr > $r1 || ![info exists row_block($nr)]} continue
                set ny [row_y $nr]
                if {[overlaps $column_block($c) [expr {min($y, $ny) - $pad4_half}] [expr {max($y, $ny) + $pad4_half}] $owner]} continue
                if {![info exists goal([list $c $nr 4])] && [on_island $c [expr {min($y, $ny)}] [expr {max($y, $ny)}]]} continue
                lappend moves [list $c $nr 4] [expr {abs($ny - $y)}]
            }
            if {![overlaps $row_block($r) $x $x $owner]} {
                lappend moves [list $c $r 5] $via_cost
            }
        }
        foreach {next step} $moves {
            set total [expr {$cost + $step}]
            if {![info exists best($next)] || $total < $best($next)} {
                set best($next) $total
                set from($next) $node
                heap_push heap [list $total $next]
            }
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# A pin's access is {c x y layer row}: the column of its met4 end, the place
# of its via stack and the layer it starts on, and the corridor its met4
# end first reaches, or {} where no corridor is free.
proc trunks::access {object owner} {
    variable column_block
    variable pad4_half
    variable met4_space
    set end4 [expr {$pad4_half + $met4_space + $pad4_half}]
    lassign [pin_point_of $object] px py
    set stacks [pin_stacks $object]
    if {![llength $stacks]} { error "trunks: no place for a via stack on [object_name $object]" }
    set near [expr {int(round(double($px - $::trunks::column_start) / $::trunks::column_pitch))}]
    set options {}
    foreach offset {0 -1 1 -2 2 -3 3 -4 4} {
        set c [expr {$near + $offset}]
        if {![info exists column_block($c)]} continue
        set xc [column_x $c]
        set die [[ord::get_db_block] getDieArea]
        if {$xc - [$die xMin] < $::trunks::edge_margin || [$die xMax] - $xc < $::trunks::edge_margin} continue
        foreach stack $stacks {
            lassign $stack sx sy layer lo hi penalty
            if {$penalty eq ""} { set penalty 0 }
            set x [expr {min(max($xc, $lo), $hi)}]
            set jog [expr {abs($xc - $x)}]
            if {$jog > ([string match *dbBTerm* $object] ? $::trunks::port_step : 4200)} continue
            if {[overlaps $column_block($c) [expr {$sy - $end4}] [expr {$sy + $end4}] $owner]} continue
            if {![met3_free {*}[step_box $x $xc $sy] $owner]} continue
            if {![met3_free [expr {$x - $::trunks::stack_half}] [expr {$sy - $::trunks::stack_half}] \
                    [expr {$x + $::trunks::stack_half}] [expr {$sy + $::trunks::stack_half}] $owner]} continue
            lappend options [list [expr {$jog + abs($xc - $px) / 4 + $penalty}] $c $x $sy $layer $penalty]
        }
    }
    foreach option [lsort -integer -index 0 $options] {
        lassign $option - c x y layer penalty
        set entry [lindex [lsort -integer -index 1 [entries [column_x $c] $y $owner $c]] 0]
        if {$entry eq "" || [lindex $entry 0 0] != $c} continue
        met3_close {*}[step_box $x [column_x $c] $y] $owner
        met3_close [expr {$x - $::trunks::stack_half}] [expr {$y - $::trunks::stack_half}] \
            [expr {$x + $::trunks::stack_half}] [expr {$y + $::trunks::stack_half}] $owner
        return [list $c $x $y $layer [lindex $entry 0 1]]
    }
    if {[info exists ::env(TRUNKS_DEBUG)]} {
        puts "trunks:   [llength $stacks] stacks, [llength $options] options near ([expr {$px / 1000.0}], [expr {$py / 1000.0}])"
        foreach offset {0 -1 1 -2 2 -3 3 -4 4} {
            set c [expr {$near + $offset}]
            set y $py
            if {![info exists column_block($c)]} { puts "trunks:     column $c outside"; continue }
            foreach interval $column_block($c) {
                lassign $interval a b who
                if {$who != $owner && $a < $y + 40000 && $b > $y - 40000} { puts "trunks:     column [column_x $c] closed $a $b by $who" }
            }
        }
    }
    return {}
}

proc trunks::pin_point_of {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    pin_point $object
}

proc trunks::object_name {object} {
    if {[string match *dbBTerm* $object]} { return [$object getName] }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Pins of a net, the driver first
proc trunks::net_pins {net} {
    set pins {}
    foreach bterm [$net getBTerms] { lappend pins $bterm }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set pins [linsert $pins 0 $iterm] } else { lappend pins $iterm }
    }
    return $pins
}

# A port's lead from its pin to its stack, or none
proc trunks::lead_pieces {object} {
    if {[info exists ::trunks::lead($object)]} { return [list $::trunks::lead($object)] }
    return {}
}

# The via stack from a pin up to its met4 end, with a met3 step to the
# column where the stack stands beside it. Short pieces of met1 and met3
# give the pads their least area.
proc trunks::stack_pieces {access} {
    lassign $access c x y layer
    set xc [column_x $c]
    set pieces {}
    if {$layer eq "li1"} {
        lappend pieces [list via L1M1_PR $x $y] [list met1 [expr {$x - 150}] $y [expr {$x + 150}] $y default]
    }
    if {$layer in {li1 met1}} { lappend pieces [list via M1M2_PR $x $y] }
    if {$layer in {li1 met1 met2}} { lappend pieces [list via M2M3_PR $x $y] }
    lassign [step_span $x $xc] x0 x1
    lappend pieces [list met3 $x0 $y $x1 $y default] [list via M3M4_PR $xc $y]
    return $pieces
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
# Pieces of a net are {layer x0 y0 x1 y1 rule} and {via NAME x y}.
proc trunks::route_net {net owner} {
    variable column_block
    variable row_block
    variable reach
    variable pin_access
    variable islands
    array unset islands
    set pins [net_pins $net]
    set xs {}
    set ys {}
    foreach pin $pins { lassign [pin_point_of $pin] x y; lappend xs $x; lappend ys $y }
    set ::trunks::left_pins_of($owner) {}

    # Each input pin's reserved way up to its first corridor is an island
    # from the start, so that no way of the net runs along it before the pin
    # is joined.
    foreach pin $pins {
        if {[string match *dbBTerm* $pin] || ![$pin isInputSignal] || ![info exists pin_access($pin)]} continue
        lassign $pin_access($pin) c x y layer r
        if {![llength $pin_access($pin)]} continue
        lappend islands($c) [list [expr {min($y, [row_y $r])}] [expr {max($y, [row_y $r])}]]
    }

    set pieces {}
    set tree {}
    set sources {}
    foreach pin $pins {
        set access [expr {[info exists pin_access($pin)] ? $pin_access($pin) : [access $pin $owner]}]
        if {![llength $access]} {
            puts "trunks: [object_name $pin] of [$net getName] finds no free corridor, left to the router"
            incr ::trunks::left
            lappend ::trunks::left_pins_of($owner) [list $net $pin]
            continue
        }
        lassign $access c x y layer r
        set target [list [list $c $r 4] [expr {abs([row_y $r] - $y)}]]
        foreach entry [entries [column_x $c] $y $owner $c] {
            lassign $entry node cost
            if {[lindex $node 0] == $c && $node ne [list $c $r 4]} { lappend target $node [expr {$cost + 20000}] }
        }
        if {![llength $sources] && (!$::trunks::keep_tree || ![info exists root_pin])} {
            set sources $target
            set root_access $access
            set root_pin $pin
            continue
        }

        set path {}
        foreach widen {0 100000 400000} {
            set x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach - $widen}]
            set x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach + $widen}]
            set y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach - $widen}]
            set y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach + $widen}]
            set window [list [expr {($x0 - $::trunks::column_start) / $::trunks::column_pitch}] \
                             [expr {($x1 - $::trunks::column_start) / $::trunks::column_pitch}] \
                             [expr {($y0 - $::trunks::row_start) / $::trunks::row_pitch}] \
                             [expr {($y1 - $::trunks::row_start) / $::trunks::row_pitch}]]
            set path [search $sources $target $window $owner]
            if {[llength $path]} break
        }
        if {![llength $path]} {
            if {[info exists ::env(TRUNKS_DEBUG)]} {
                explain $c $r $owner
                set far [search $target [list [list 999999 0 4] 0] $window $owner]
                puts "trunks:   from the target: $::trunks::searched nodes reached; from the tree: [llength $sources] source entries"
                set far [search $sources [list [list 999999 0 4] 0] $window $owner]
                puts "trunks:   from the tree: $::trunks::searched nodes reached"
            }
            puts "trunks: no way for [$net getName] to [object_name $pin], left to the router"
            incr ::trunks::left
            lappend ::trunks::left_pins_of($owner) [list $net $pin]
            continue
        }
        lassign [lindex $path 0] c reached

        # A way much longer than the distance it spans slows its branch of
        # the tree: one of 1.3 mm for 0.2 mm cost 0.5 ns. The net goes first
        # in the next attempt.
        set length 0
        foreach node $path next [lrange $path 1 end] {
            if {$next eq ""} break
            lassign $node nc nr
            lassign $next mc mr
            set length [expr {$length + abs([column_x $mc] - [column_x $nc]) + abs([row_y $mr] - [row_y $nr])}]
        }
        lassign [lindex $path end] ec er
        set span [expr {abs([column_x $c] - [column_x $ec]) + abs([row_y $reached] - [row_y $er])}]
        if {$length > 2 * $span + $::trunks::detour_allowance} {
            puts [format "trunks: %s takes %.0f um to %s, which lies %.0f um away" \
                [$net getName] [expr {$length / 1000.0}] [object_name $pin] [expr {$span / 1000.0}]]
            incr ::trunks::detours
        }
        set foot [concat [lead_pieces $pin] [stack_pieces $access] [list [list met4 [column_x $c] $y [column_x $c] [row_y $reached] ndr]]]
        set island {}
        if {![string match *dbBTerm* $pin] && [$pin isInputSignal]} {
            set lo [expr {min($y, [row_y $reached])}]
            set hi [expr {max($y, [row_y $reached])}]
            foreach node $path {
                lassign $node nc nr nlayer
                if {$nlayer != 4 || $nc != $c} break
                lappend island $node
                set lo [expr {min($lo, [row_y $nr])}]
                set hi [expr {max($hi, [row_y $nr])}]
            }
            lappend islands($c) [list $lo $hi]
        }
        lappend pieces {*}$foot
        if {![llength $tree]} {
            lassign [lindex $path end] rc rr
            lassign $root_access - - ry
            lappend pieces {*}[lead_pieces $root_pin] {*}[stack_pieces $root_access] [list met4 [column_x $rc] $ry [column_x $rc] [row_y $rr] ndr]
        }

        set start ""
        foreach node $path next [lrange $path 1 end] {
            if {$node ni $island} { lappend tree $node 0 }
            lassign $node c r layer
            if {$start eq ""} { set start $node }
            if {$next ne ""} {
                lassign $next nc nr nlayer
                lassign $start sc sr
                set straight [expr {$layer == $nlayer && ($layer == 5 ? $nr == $sr : $nc == $sc)}]
                if {$straight} continue
            }
            lassign $start sc sr
            if {$node ne $start} {
                lappend pieces [list met$layer [column_x $sc] [row_y $sr] [column_x $c] [row_y $r] ndr]
            }
            if {$next eq ""} break
            if {$layer != $nlayer} {
                lappend pieces [list via M4M5_PR [column_x $c] [row_y $r]]
                set start $next
            } else {
                set start $node
            }
        }
        if {[llength $tree] || !$::trunks::keep_tree} { set sources $tree }
    }
    claim $pieces $owner
    return $pieces
}

# What closes the ways out of a target node
proc trunks::explain {c r owner} {
    variable column_block
    variable row_block
    set x [column_x $c]
    set y [row_y $r]
    puts "trunks:   target column $x row $y, owner $owner"
    foreach nr [list [expr {$r - 1}] [expr {$r + 1}] [expr {$r - 2}] [expr {$r + 2}]] {
        if {![info exists row_block($nr)]} continue
        set ny [row_y $nr]
        foreach interval $column_block($c) {
            lassign $interval a b who
            if {$who != $owner && $a < max($y, $ny) + 590 && $b > min($y, $ny) - 590} { puts "trunks:   column to row $ny closed $a $b by $who" }
        }
    }
    foreach interval $row_block($r) {
        lassign $interval a b who
        if {$who != $owner && $a < $x + 1840 && $b > $x - 1840} { puts "trunks:   row closed $a $b by $who" }
    }
}

# The pieces close their places to the other nets
proc trunks::claim {pieces owner} {
    variable met5_half
    variable pad4_half
    variable met4_space
    variable met5_space
    set end4 [expr {$pad4_half + $met4_space + $pad4_half}]
    set end5 [expr {2 * $met5_half + $met5_space}]
    foreach piece $pieces {
        if {[lindex $piece 0] eq "via"} {
            lassign $piece - name x0 y0
            if {$name ne "M4M5_PR"} continue
            set x1 $x0
            set y1 $y0
            set layers {met4 met5}
        } else {
            lassign $piece layer x0 y0 x1 y1
            set layers [list $layer]
        }
        if {"met4" in $layers} {
            close_columns [expr {$x0 - 1}] [expr {$x0 + 1}] [expr {min($y0, $y1) - $end4}] [expr {max($y0, $y1) + $end4}] $owner
        }
        if {"met5" in $layers} {
            close_rows [expr {$y0 - 2 * $met5_half - $met5_space + 1}] [expr {$y0 + 2 * $met5_half + $met5_space - 1}] \
                [expr {min($x0, $x1) - $end5}] [expr {max($x0, $x1) + $end5}] $owner
        }
    }
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# Each straight piece is a path of its own, at the rule's width on met4 and
# met5, and each via stands alone on its lower layer.
proc trunks::write_wire {net pieces rule} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    encode_pieces $encoder $pieces $rule
}

# The pieces added to a net's wire
proc trunks::append_wire {net pieces rule} {
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    encode_pieces $encoder $pieces $rule
}

proc trunks::encode_pieces {encoder pieces rule} {
    set tech [[ord::get_db] getTech]
    set seen {}
    foreach piece $pieces {
        if {[dict exists $seen $piece]} continue
        dict set seen $piece 1
        if {[lindex $piece 0] eq "via"} {
            lassign $piece - name x y
            set via [$tech findVia $name]
            $encoder newPath [$via getBottomLayer] ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $via
            continue
        }
        lassign $piece layer x0 y0 x1 y1 kind
        if {$x0 == $x1 && $y0 == $y1} continue
        set tech_layer [$tech findLayer $layer]
        if {$kind eq "ndr"} {
            $encoder newPath $tech_layer ROUTED [$rule getLayerRule $tech_layer]
        } else {
            $encoder newPath $tech_layer ROUTED
        }
        $encoder addPoint $x0 $y0
        $encoder addPoint $x1 $y1
    }
    $encoder end
}

# Nets that found no way in one attempt go first in the next one. The wires
# of the nets in fixed stay as they are and close their places.
proc trunks::draw {block nets rule {fixed {}}} {
    set first {}
    set best ""
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set failed [attempt $block $nets $rule $first $fixed]
        puts "trunks: attempt $attempt leaves [llength $failed] nets with pins for the router"
        if {$best eq "" || [llength $failed] < [lindex $best 0]} { set best [list [llength $failed] $first] }
        if {![llength $failed]} break
        foreach name $first { if {$name ni $failed} { lappend failed $name } }
        set first $failed
    }
    if {[lindex $best 1] ne $first} { attempt $block $nets $rule [lindex $best 1] $fixed }
}

proc trunks::attempt {block nets rule first fixed} {
    variable pin_access
    set ::trunks::claim_kind s
    array unset ::trunks::pieces_of
    array unset ::trunks::left_of
    build_grid $block
    set reach4 [expr {$::trunks::pad4_half + $::trunks::met4_space}]
    set reach5 [expr {$::trunks::met5_half + $::trunks::met5_space}]
    foreach net $fixed {
        foreach box [wire_boxes $net met3] { met3_close {*}$box -1 }
        foreach box [wire_boxes $net met4] {
            lassign $box x0 y0 x1 y1
            close_columns [expr {$x0 - $reach4}] [expr {$x1 + $reach4}] [expr {$y0 - $reach4}] [expr {$y1 + $reach4}] -1
        }
        foreach box [wire_boxes $net met5] {
            lassign $box x0 y0 x1 y1
            close_rows [expr {$y0 - $reach5}] [expr {$y1 + $reach5}] [expr {$x0 - $reach5}] [expr {$x1 + $reach5}] -1
        }
    }
    array unset pin_access

    set order {}
    foreach net $nets {
        set xs {}
        set ys {}
        foreach pin [net_pins $net] { lassign [pin_point_of $pin] x y; lappend xs $x; lappend ys $y }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lappend order [list $span $net]
    }
    set order [lsort -integer -decreasing -index 0 $order]
    set ahead {}
    foreach item $order { if {[[lindex $item 1] getName] in $first} { lappend ahead $item } }
    set order [concat $ahead [lmap item $order { expr {[[lindex $item 1] getName] in $first ? [continue] : $item} }]]

    # Every pin takes its stack, met4 end and first corridor before any net
    # is drawn, so that no other trunk closes them.
    set ::trunks::claim_kind r
    set owner 0
    set kept 0
    foreach item $order {
        set net [lindex $item 1]
        incr owner
        foreach pin [net_pins $net] {
            set access [access $pin $owner]
            if {![llength $access]} {
                puts "trunks: [object_name $pin] of [$net getName] keeps no corridor of its own"
                continue
            }
            set pin_access($pin) $access
            incr kept
            lassign $access c x y layer r
            claim [list [list met4 [column_x $c] $y [column_x $c] [row_y $r] ndr] [list via M4M5_PR [column_x $c] [row_y $r]]] $owner
        }
    }

    # Nets in order, and then the nets that left pins to the router again,
    # each after the wires near it are taken up
    set ::trunks::claim_kind w
    set ::trunks::left 0
    array unset ::trunks::left_pins_of
    set ::trunks::detours 0
    array unset ::trunks::detour_of
    set owner 0
    foreach item $order {
        set net [lindex $item 1]
        incr owner
        set net_of($owner) $net
        route_owner $owner
    }
    for {set round 1} {$round <= 3 && $::trunks::left > 0} {incr round} {
        foreach owner [lsort -integer [array names net_of]] {
            if {$::trunks::left_of($owner) == 0} continue
            reroute_near $owner
        }
        puts "trunks: round $round of taking up and drawing again leaves $::trunks::left pins to the router"
    }

    set length 0
    set failed {}
    set ::trunks::left_pins {}
    foreach owner [lsort -integer [array names net_of]] {
        lappend ::trunks::left_pins {*}$::trunks::left_pins_of($owner)
        set net $net_of($owner)
        if {$::trunks::left_of($owner) > 0 || $::trunks::detour_of($owner) > 0} { lappend failed [$net getName] }
        write_wire $net $::trunks::pieces_of($owner) $rule
        foreach piece $::trunks::pieces_of($owner) {
            lassign $piece layer x0 y0 x1 y1 kind
            if {$layer in {met4 met5}} { set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}] }
        }
    }
    puts [format "trunks: %d nets drawn, %.0f um of met4 and met5, %d pins left to the router" \
        [llength $nets] [expr {$length / 1000.0}] $::trunks::left]
    return $failed
}

proc trunks::route_owner {owner} {
    upvar 1 net_of net_of
    set before $::trunks::left
    set detours $::trunks::detours
    set ::trunks::pieces_of($owner) [route_net $net_of($owner) $owner]
    set ::trunks::left_of($owner) [expr {$::trunks::left - $before}]
    set ::trunks::detour_of($owner) [expr {$::trunks::detours - $detours}]
}

# Takes up the wires of the nets near a net that left pins, draws that net
# first and the others again, and keeps the result only if fewer pins are
# left than before.
proc trunks::reroute_near {owner} {
    variable column_block
    variable row_block
    upvar 1 net_of net_of
    set margin 60000
    set xs {}
    set ys {}
    foreach pin [net_pins $net_of($owner)] { lassign [pin_point_of $pin] x y; lappend xs $x; lappend ys $y }
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
    set victims {}
    foreach r [lsort -integer [array names row_block]] {
        if {[row_y $r] < $y0 || [row_y $r] > $y1} continue
        foreach interval $row_block($r) {
            lassign $interval a b who kind
            if {$kind eq "w" && $who != $owner && $a < $x1 && $b > $x0} { dict set victims $who 1 }
        }
    }
    set victims [lsort -integer [dict keys $victims]]

    set saved [list [array get column_block] [array get row_block] [array get ::trunks::pieces_of] \
        [array get ::trunks::left_of] $::trunks::left [array get ::trunks::left_pins_of] [array get ::trunks::detour_of]]
    foreach who [concat [list $owner] $victims] { take_up $who }
    foreach who [concat [list $owner] $victims] { route_owner $who }
    if {$::trunks::left < [lindex $saved 4]} return
    array unset column_block
    array unset row_block
    array unset ::trunks::pieces_of
    array unset ::trunks::left_of
    array unset ::trunks::left_pins_of
    array unset ::trunks::detour_of
    lassign $saved columns rows pieces left ::trunks::left left_pins detours
    array set column_block $columns
    array set row_block $rows
    array set ::trunks::pieces_of $pieces
    array set ::trunks::left_of $left
    array set ::trunks::left_pins_of $left_pins
    array set ::trunks::detour_of $detours
}

proc trunks::take_up {owner} {
    variable column_block
    variable row_block
    foreach key [array names column_block] {
        set column_block($key) [lmap interval $column_block($key) {
            if {[lindex $interval 2] == $owner && [lindex $interval 3] eq "w"} continue
            set interval
        }]
    }
    foreach key [array names row_block] {
        set row_block($key) [lmap interval $row_block($key) {
            if {[lindex $interval 2] == $owner && [lindex $interval 3] eq "w"} continue
            set interval
        }]
    }
    set ::trunks::left [expr {$::trunks::left - $::trunks::left_of($owner)}]
    set ::trunks::left_of($owner) 0
    set ::trunks::left_pins_of($owner) {}
    set ::trunks::pieces_of($owner) {}
}

# ----------------------------------------------------------------------------
# Holding the trunks
# ----------------------------------------------------------------------------
# While other nets are routed, the trunk nets are special, so that the
# router leaves their wires as they are, and each of their met4 shapes is
# ringed by an obstruction one spacing wide, so that other wires keep the
# doubled spacing from them. The router counts the held wires against the
# obstructions as violations that it cannot mend, which do not stand once
# the obstructions are gone.
proc trunks::wire_boxes {net layer} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia]} {
                if {[[$shape getTechLayer] getName] eq $layer} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                continue
            }
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getBlockVia] }
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer} continue
                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $boxes
}

# ----------------------------------------------------------------------------
# Joins
# ----------------------------------------------------------------------------
# A pin added to a drawn trunk, such as an antenna diode or the copy of a
# leaf driver that gives a register a late capture clock in the ECO, or a
# pin that the drawing left, is joined by a via stack of its own on a met4
# column of its net nearby, so that the trunk stays on its rule and the
# router never routes it. The grid holds the supplies and every trunk's
# met3 and met4 shapes, each trunk as its own owner.
proc trunks::join_grid {block nets} {
    variable pad4_half
    variable met4_space
    set ::trunks::claim_kind s
    build_grid $block
    set reach4 [expr {$pad4_half + $met4_space}]
    set owner 0
    array unset ::trunks::join_owner
    foreach net $nets {
        incr owner
        set ::trunks::join_owner([$net getName]) $owner
        foreach box [wire_boxes $net met4] {
            lassign $box x0 y0 x1 y1
            close_columns [expr {$x0 - $reach4}] [expr {$x1 + $reach4}] [expr {$y0 - $reach4}] [expr {$y1 + $reach4}] $owner
        }
        foreach box [wire_boxes $net met3] {
            met3_close {*}$box $owner
        }
    }
}

# Joins pin, a new pin of the held trunk net, to a met4 column of that net
# within a step of it, the column of its neighbour beside first. A short
# met4 piece extends the column to the stack where it ends before it.
# Returns 1 once the pieces are written, 0 where no stack fits.
proc trunks::join_pin {net pin beside rule} {
    variable column_block
    variable pad4_half
    variable met4_space
    set owner $::trunks::join_owner([$net getName])
    set end4 [expr {$pad4_half + $met4_space + $pad4_half}]
    lassign [pin_point_of $beside] bx by

    # The net's met4 spans on the grid's columns: c -> {lo hi} pieces
    array unset spans
    foreach box [wire_boxes $net met4] {
        lassign $box x0 y0 x1 y1
        set xc [expr {($x0 + $x1) / 2}]
        if {($xc - $::trunks::column_start) % $::trunks::column_pitch != 0} continue
        set c [expr {($xc - $::trunks::column_start) / $::trunks::column_pitch}]
        if {![info exists column_block($c)]} continue
        lappend spans($c) [list $y0 $y1]
    }

    set options {}
    array unset why
    foreach stack [pin_stacks $pin] {
        lassign $stack sx y layer xlo xhi penalty
        foreach c [array names spans] {
            set xc [column_x $c]
            set x [expr {min(max($xc, $xlo), $xhi)}]
            set jog [expr {abs($xc - $x)}]
            if {$jog > 4200} { set why(step) 1; continue }
            # The nearest end of the column's pieces
            set best ""
            foreach span $spans($c) {
                lassign $span lo hi
                set gap [expr {$y < $lo ? $lo - $y : ($y > $hi ? $y - $hi : 0)}]
                if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $lo $hi] }
            }
            lassign $best gap lo hi
            if {$gap > $::trunks::join_reach} { set why(column_end) 1; continue }
            # The net's own met3 shapes keep their spacing too, since a step
            # beside them broke the cut and metal spacing of its net.
            if {![met3_free {*}[step_box $x $xc $y] -2]} { set why(met3) 1; continue }
            if {![met3_free [expr {$x - $::trunks::stack_half}] [expr {$y - $::trunks::stack_half}] \
                    [expr {$x + $::trunks::stack_half}] [expr {$y + $::trunks::stack_half}] -2]} { set why(stack) 1; continue }
            if {[overlaps $column_block($c) [expr {min($y, $lo) - $end4}] [expr {max($y, $hi) + $end4}] $owner]} { set why(column) 1; continue }
            set near [expr {abs($xc - $bx) + abs($y - $by) < 6000 ? 0 : 1000}]
            lappend options [list [expr {$jog + $penalty + 2 * $gap + $near}] $c $x $y $layer $lo $hi]
        }
    }
    # Else a column of its own from the stack to a met5 corridor of the net,
    # with an M4M5_PR via on the corridor
    if {![llength $options]} {
        foreach box [wire_boxes $net met5] {
            lassign $box x0 y0 x1 y1
            if {$x1 - $x0 < $y1 - $y0} continue
            set yr [expr {($y0 + $y1) / 2}]
            foreach stack [pin_stacks $pin] {
                lassign $stack sx y layer xlo xhi penalty
                if {abs($yr - $y) > $::trunks::reach} continue
                set near [expr {int(round(double($sx - $::trunks::column_start) / $::trunks::column_pitch))}]
                foreach offset {0 -1 1 -2 2} {
                    set c [expr {$near + $offset}]
                    if {![info exists column_block($c)]} continue
                    set xc [column_x $c]
                    if {$xc < $x0 + $::trunks::met5_half || $xc > $x1 - $::trunks::met5_half} continue
                    set x [expr {min(max($xc, $xlo), $xhi)}]
                    set jog [expr {abs($xc - $x)}]
                    if {$jog > 4200} { set why(step) 1; continue }
                    if {![met3_free {*}[step_box $x $xc $y] -2]} { set why(met3) 1; continue }
                    if {![met3_free [expr {$x - $::trunks::stack_half}] [expr {$y - $::trunks::stack_half}] \
                            [expr {$x + $::trunks::stack_half}] [expr {$y + $::trunks::stack_half}] -2]} { set why(stack) 1; continue }
                    if {[overlaps $column_block($c) [expr {min($y, $yr) - $end4}] [expr {max($y, $yr) + $end4}] $owner]} { set why(column) 1; continue }
                    lappend options [list [expr {$jog + $penalty + 2 * abs($yr - $y) + 5000}] $c $x $y $layer $yr $yr corridor]
                }
            }
        }
    }
    if {![llength $options]} {
        # The cause met furthest along the checks, for the summary
        set cause no_column
        foreach reason {step column_end met3 stack column} { if {[info exists why($reason)]} { set cause $reason } }
        incr ::trunks::join_failures($cause)
        return 0
    }
    lassign [lindex [lsort -integer -index 0 $options] 0] - c x y layer lo hi kind
    set xc [column_x $c]
    set pieces [stack_pieces [list $c $x $y $layer]]
    if {$y < $lo} { lappend pieces [list met4 $xc $y $xc $lo ndr] }
    if {$y > $hi} { lappend pieces [list met4 $xc $hi $xc $y ndr] }
    if {$kind eq "corridor"} { lappend pieces [list via M4M5_PR $xc $lo] }
    met3_close {*}[step_box $x $xc $y] $owner
    met3_close [expr {$x - $::trunks::stack_half}] [expr {$y - $::trunks::stack_half}] \
        [expr {$x + $::trunks::stack_half}] [expr {$y + $::trunks::stack_half}] $owner
    claim $pieces $owner
    append_wire $net $pieces $rule
    return 1
}

# Rows and the cells that stand in them, for places beside a pin: row_spans
# maps a row's y to its segments {x0 x1 site orient}, row_used a row's y to
# the x spans taken, sorted.
proc trunks::index_rows {block} {
    array unset ::trunks::row_spans
    array unset ::trunks::row_used
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::trunks::row_spans([$box yMin]) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set box [[lindex [$block getRows] 0] getBBox]
    set ::trunks::row_height [expr {[$box yMax] - [$box yMin]}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set y [expr {[$box yMin] - ([$box yMin] % $::trunks::row_height)}]} {$y < [$box yMax]} {incr y $::trunks::row_height} {
            lappend ::trunks::row_used($y) [list [$box xMin] [$box xMax]]
        }
    }
    foreach y [array names ::trunks::row_used] { set ::trunks::row_used($y) [lsort -integer -index 0 $::trunks::row_used($y)] }
}

# Whether x0 to x1 is free in the row at y, with a site of room on each
# side, as the padded tie cells need
proc trunks::place_free {y x0 x1} {
    if {![info exists ::trunks::row_spans($y)]} { return 0 }
    set inside 0
    foreach segment $::trunks::row_spans($y) {
        lassign $segment r0 r1 site
        if {$x0 >= $r0 && $x1 <= $r1} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {![info exists ::trunks::row_used($y)]} { return 1 }
    foreach span $::trunks::row_used($y) {
        lassign $span a b
        if {$a >= $x1 + $site} break
        if {$b > $x0 - $site} { return 0 }
    }
    return 1
}

# Puts a cell at a free place of a row and marks the place as taken
proc trunks::put {cell x y orient status} {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus $status
    lappend ::trunks::row_used($y) [list $x [expr {$x + [[$cell getMaster] getWidth]}]]
    set ::trunks::row_used($y) [lsort -integer -index 0 $::trunks::row_used($y)]
}

# Places a cell in a free place of a row near a trunk pin, with its pin (an
# mterm name) under a met4 column of the trunk: that of the pin's own stack
# first, then the trunk's other columns within 60 um, anywhere along them
# or up to 15 um past their ends, then under its corridors, so that a stack
# of its own joins it to the trunk. Returns 1, or 0 where no place is free, and then with fallback the
# cell stands in the row above the pin's cell for the legalizer to place,
# else where it stood. With near {x y} the columns and rows nearest to that
# point come first, and with limit no place further from it counts.
proc trunks::place_beside {cell pin beside {fallback 1} {near {}} {limit 0}} {
    set master [$cell getMaster]
    set width [$master getWidth]
    set height $::trunks::row_height
    lassign [[$beside getInst] getLocation] dx dy
    lassign [pin_point_of $beside] px py
    set span_reach 60000
    if {[llength $near]} {
        lassign $near px py
        set dy $py
        if {$limit > 0} { set span_reach $limit }
    }
    set box [[$master findMTerm $pin] getBBox]
    set offset [expr {([$box xMin] + [$box xMax]) / 2}]

    # The trunk's met4 spans on the grid, nearest first
    set spans {}
    foreach box [wire_boxes [$beside getNet] met4] {
        lassign $box x0 y0 x1 y1
        set xc [expr {($x0 + $x1) / 2}]
        if {($xc - $::trunks::column_start) % $::trunks::column_pitch != 0} continue
        set gap [expr {abs($xc - $px) + ($py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0))}]
        if {$gap > $span_reach} continue
        lappend spans [list $gap $xc $y0 $y1]
    }
    # Then places under the trunk's corridors within 40 um, for a column of
    # the cell's own down to one of them
    set corridors {}
    foreach box [wire_boxes [$beside getNet] met5] {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < 4 * $::trunks::met5_half} continue
        set yr [expr {($y0 + $y1) / 2}]
        set xc [expr {min(max($px, $x0 + 2 * $::trunks::met5_half), $x1 - 2 * $::trunks::met5_half)}]
        set gap [expr {abs($xc - $px) + abs($yr - $py)}]
        if {$gap > $span_reach} continue
        lappend corridors [list [expr {$gap + 100000}] $xc $yr $yr]
    }
    foreach span [concat [lsort -integer -index 0 $spans] [lsort -integer -index 0 $corridors]] {
        lassign $span - xc y0 y1
        set target [expr {$xc - $offset}]
        set rows {}
        for {set y [expr {$y0 - 15000 - (($y0 - 15000) % $height)}]} {$y <= $y1 + 15000} {incr y $height} {
            lappend rows [list [expr {abs($y - $dy)}] $y]
        }
        foreach row [lsort -integer -index 0 $rows] {
            set y [lindex $row 1]
            if {![info exists ::trunks::row_spans($y)]} continue
            lassign [lindex $::trunks::row_spans($y) 0] r0 r1 site orient
            foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
                set x [expr {$r0 + (($target - $r0) / $site + $shift) * $site}]
                if {$limit > 0 && abs($x - $px) + abs($y - $py) > $limit} continue
                if {![place_free $y $x [expr {$x + $width}]]} continue
                put $cell $x $y $orient PLACED
                return 1
            }
        }
    }
    if {$fallback} {
        $cell setLocation $dx [expr {$dy + $height}]
        $cell setPlacementStatus PLACED
    }
    return 0
}

# Trunk nets that the router left off the rule: a segment below met4, or one
# on met4 or met5 below twice the layer's width, that reaches further than
# reach from every pin of its net
proc trunks::off_rule_nets {nets reach} {
    set tech [[ord::get_db] getTech]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set found {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pins {}
        foreach iterm [$net getITerms] { set box [$iterm getBBox]; lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        foreach bterm [$net getBTerms] { set box [$bterm getBBox]; lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        set off 0
        $paths begin $wire
        while {!$off && [$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                set name [$layer getName]
                set width [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
                if {$name in {met4 met5} && $width >= 2 * [$layer getWidth]} continue
                set near 0
                foreach box $pins {
                    lassign $box x0 y0 x1 y1
                    if {[$shape xMin] >= $x0 - $reach && [$shape xMax] <= $x1 + $reach
                            && [$shape yMin] >= $y0 - $reach && [$shape yMax] <= $y1 + $reach} { set near 1; break }
                }
                if {!$near} { set off 1; break }
            }
        }
        if {$off} { lappend found $net }
    }
    return $found
}

# Trunk nets other than those given whose met4 or met5 shapes come within
# reach of a pin of one of the given nets
proc trunks::nets_near {given nets reach} {
    set boxes {}
    foreach net $given {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    set near {}
    foreach net $nets {
        if {$net in $given} continue
        set hit 0
        foreach layer {met5 met4} {
            foreach shape [wire_boxes $net $layer] {
                lassign $shape sx0 sy0 sx1 sy1
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} { set hit 1; break }
                }
                if {$hit} break
            }
            if {$hit} break
        }
        if {$hit} { lappend near $net }
    }
    return $near
}

# Trunk nets with a met4 or met5 segment that has a shape of another trunk,
# or a supply strap, inside its rule's spacing. The router's own antenna
# cure left two met5 trunks 2.93 um apart, where the rule asks 3.2 um (run
# R14), and a pin that the router joined left a met4 piece 0.415 um from a
# supply stripe. Segments are binned on a coarse grid so that each shape
# meets only its neighbours.
proc trunks::crowded_nets {nets} {
    set tech  [[ord::get_db] getTech]
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set bin   [expr {50 * $dbu}]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set segments {}
    set shapes {}
    array set bins {}
    array set spacing {}
    foreach net $nets {
        set name [$net getName]
        set rule [$net getNonDefaultRule]
        foreach layer {met4 met5} {
            set tech_layer [$tech findLayer $layer]
            set spacing($name,$layer) [$tech_layer getSpacing]
            if {$rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $tech_layer]
                if {$layer_rule ne "NULL"} { set spacing($name,$layer) [$layer_rule getSpacing] }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {![$shape isVia]} {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer ni {met4 met5}} continue
                    set box [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    lappend shapes [list $name {*}$box]
                    set index [llength $segments]
                    lappend segments [list $name {*}$box]
                    lassign $box - x0 y0 x1 y1
                    set halo $spacing($name,$layer)
                    for {set bx [expr {($x0 - $halo) / $bin}]} {$bx <= ($x1 + $halo) / $bin} {incr bx} {
                        for {set by [expr {($y0 - $halo) / $bin}]} {$by <= ($y1 + $halo) / $bin} {incr by} {
                            lappend bins($layer,$bx,$by) $index
                        }
                    }
                    continue
                }
                lassign [$shape getViaXY] x y
                foreach via_box [[$shape getTechVia] getBoxes] {
                    set layer [[$via_box getTechLayer] getName]
                    if {$layer ni {met4 met5}} continue
                    lappend shapes [list $name $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                }
            }
        }
    }
    foreach supply [[ord::get_db_block] getNets] {
        if {[$supply getSigType] ni {POWER GROUND}} continue
        foreach swire [$supply getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                set layer [[$sbox getTechLayer] getName]
                if {$layer ni {met4 met5}} continue
                lappend shapes [list [$supply getName] $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    array set found {}
    foreach shape $shapes {
        lassign $shape owner layer x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {![info exists bins($layer,$bx,$by)]} continue
                foreach index $bins($layer,$bx,$by) {
                    if {[info exists seen($index)]} continue
                    set seen($index) 1
                    lassign [lindex $segments $index] name - sx0 sy0 sx1 sy1
                    if {$name eq $owner} continue
                    set dx [expr {max(0, max($x0, $sx0) - min($x1, $sx1))}]
                    set dy [expr {max(0, max($y0, $sy0) - min($y1, $sy1))}]
                    if {$dx * $dx + $dy * $dy < $spacing($name,$layer) * $spacing($name,$layer)} {
                        set found($name) 1
                        set found($owner) 1
                    }
                }
            }
        }
        unset -nocomplain seen
    }
    set crowded {}
    foreach net $nets {
        if {[info exists found([$net getName])]} { lappend crowded $net }
    }
    return $crowded
}

# Causes of the joins that failed since the last summary
proc trunks::join_summary {} {
    set text ""
    foreach cause [lsort [array names ::trunks::join_failures]] { append text ", $::trunks::join_failures($cause) $cause" }
    array unset ::trunks::join_failures
    expr {$text eq "" ? "" : "; failed on$text"}
}

# The pin of a net nearest to one of its pins, other than that pin
proc trunks::nearest_pin {net pin} {
    lassign [pin_point_of $pin] px py
    set best ""
    foreach other [net_pins $net] {
        if {$other eq $pin} continue
        lassign [pin_point_of $other] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other] }
    }
    lindex $best 1
}

# Pins that the drawing left, or cells that were added to a drawn trunk,
# joined by a stack of their own on the column of the nearest pin of their
# net. Items are {net pin}; returns the items that found no room, for the
# router.
proc trunks::join_pins {block nets items rule} {
    if {![llength $items]} { return {} }
    join_grid $block $nets
    set left {}
    foreach item $items {
        lassign $item net pin
        set beside [nearest_pin $net $pin]
        if {$beside ne "" && [join_pin $net $pin $beside $rule]} continue
        lappend left $item
    }
    puts "trunks: [expr {[llength $items] - [llength $left]}] of [llength $items] pins joined to the column of a pin beside them[join_summary]"
    return $left
}

# A free place in a row near a point, such as beside a branch root for a
# delay cell ahead of it: the point's row first, then the rows above and
# below, nearest first, up to rows rows away and shift sites along each.
# Returns 1 once the cell stands there.
proc trunks::place_near {cell x y {rows 4} {shift_limit 40}} {
    set width [[$cell getMaster] getWidth]
    set height $::trunks::row_height
    set order 0
    for {set k 1} {$k <= $rows} {incr k} { lappend order $k [expr {-$k}] }
    foreach row $order {
        set ry [expr {$y - ($y % $height) + $row * $height}]
        if {![info exists ::trunks::row_spans($ry)]} continue
        lassign [lindex $::trunks::row_spans($ry) 0] r0 r1 site orient
        for {set shift 0} {$shift <= $shift_limit} {incr shift} {
            foreach sign {-1 1} {
                set px [expr {$r0 + (($x - $r0) / $site + $sign * $shift) * $site}]
                if {![trunks::place_free $ry $px [expr {$px + $width}]]} continue
                trunks::put $cell $px $ry $orient FIRM
                return 1
            }
        }
    }
    return 0
}

# Worst slew at the loads of a net over the timing scenes
proc trunks::load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

proc trunks::hold {block nets} {
    variable holds
    set tech [[ord::get_db] getTech]
    set met4 [$tech findLayer met4]
    set ring [$met4 getSpacing]

    # Signal nets keep to met1 to met4. The router's layer ranges gave way
    # where met4 was crowded, and 143 signal nets crossed the window buffers
    # on met5, so met5 is closed to them outright.
    set die [$block getDieArea]
    set holds [list [odb::dbObstruction_create $block [$tech findLayer met5] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach net $nets {
        $net setSpecial
        foreach box [wire_boxes $net met4] {
            lassign $box x0 y0 x1 y1
            lappend holds [odb::dbObstruction_create $block $met4 \
                [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]]
        }
    }
    puts "trunks: [llength $nets] trunk nets held, [expr {[llength $holds] - 1}] met4 rings, met5 closed"
}

proc trunks::release {nets} {
    variable holds
    foreach blockage $holds { odb::dbObstruction_destroy $blockage }
    set holds {}
    foreach net $nets { $net clearSpecial }
}
