# ----------------------------------------------------------------------------
# clock_top.tcl - core_clk spine, ribs and tap buffers
# ----------------------------------------------------------------------------

# The upper levels of the core_clk tree are drawn here rather than by the
# tree builder. A port driver feeds the root at the core's centre, the root
# feeds two spine drivers, one for each half of a vertical spine, and each
# spine half feeds the drivers of two ribs. A rib is a pair of equal
# horizontal runs, west and east of the spine, and each run ends in taps at
# an equal pitch. The four inverting levels keep the clock's phase, and the
# taps are buffers, so that the AXI clock gate can stand among them. The tree
# builder then builds the local trees below the taps alone.
namespace eval clock_top {
    variable ribs          4
    variable taps_per_run  8
    variable band          12000
    variable tap_reach     100000
    variable tap_spacing   40000
    variable tap_sites     {}
    variable inverter      sky130_fd_sc_hd__clkinv_16
    variable tap_buffer    sky130_fd_sc_hd__clkbuf_16
    variable prefix        core_clk_top
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Rows and what stands in them, and the macro outlines grown by the band,
# where no tree cell may stand.
proc clock_top::index {block} {
    variable band
    variable keepouts {}
    variable row_height
    variable row_spans
    variable row_used
    array unset row_spans
    array unset row_used
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set box [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend keepouts [list [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
                                  [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
            continue
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
            lappend row_used($y) [list [$box xMin] [$box xMax]]
        }
    }
}

proc clock_top::is_free {y x0 x1} {
    variable row_spans
    variable row_used
    variable keepouts
    variable row_height
    if {![info exists row_spans($y)]} { return 0 }
    set inside 0
    foreach segment $row_spans($y) {
        lassign $segment r0 r1 site
        if {$x0 >= $r0 + $site && $x1 <= $r1 - $site} { set inside 1 }
    }
    if {!$inside} { return 0 }
    foreach box $keepouts {
        lassign $box k0 l0 k1 l1
        if {$x0 < $k1 && $x1 > $k0 && $y < $l1 && $y + $row_height > $l0} { return 0 }
    }
    if {[info exists row_used($y)]} {
        foreach span $row_used($y) {
            lassign $span a b
            if {$a < $x1 + $site && $b > $x0 - $site} { return 0 }
        }
    }
    return 1
}

# The free site nearest to (x, y) for a cell of width, searched in rings of
# rows and sites outward. Returns {x y orient}.
proc clock_top::nearest_site {x y width {reach 400000}} {
    variable row_spans
    variable row_used
    variable row_height
    set site [lindex [lindex [lindex [array get row_spans] 1] 0] 2]
    set base [expr {$y - ($y % $row_height)}]
    set best {}
    set best_cost 0
    for {set ring 0} {$ring * $row_height <= $reach} {incr ring} {
        if {[llength $best] && $ring * $row_height > $best_cost} break
        foreach row [lsort -unique [list [expr {$base + $ring * $row_height}] [expr {$base - $ring * $row_height}]]] {
            if {![info exists row_spans($row)]} continue
            set dy [expr {abs($row - $y)}]
            foreach segment $row_spans($row) {
                lassign $segment r0 r1 site orient
                set start [expr {$r0 + (max(0, $x - $r0) / $site) * $site}]
                for {set step 0} {$step * $site <= $reach} {incr step} {
                    if {[llength $best] && $dy + $step * $site >= $best_cost} break
                    foreach px [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                        if {$px < $r0 || $px + $width > $r1} continue
                        if {![is_free $row $px [expr {$px + $width}]]} continue
                        set cost [expr {$dy + abs($px - $x)}]
                        if {![llength $best] || $cost < $best_cost} {
                            set best [list $px $row $orient]
                            set best_cost $cost
                        }
                    }
                }
            }
        }
    }
    if {![llength $best]} { error "clock_top: no free site within [expr {$reach / 1000}] um of ($x, $y)" }
    return $best
}

# A tap goes where a free site lies within tap_reach of its place on the
# rib, and no other tap stands within tap_spacing of that site. Over a macro
# its clock pins go to the taps nearby instead: taps moved into the same
# channel between the PSF banks left the trunk router no free corridors.
proc clock_top::tap_site_near {x y} {
    variable tap_reach
    variable tap_spacing
    variable tap_sites
    variable tap_buffer
    set width [[[ord::get_db] findMaster $tap_buffer] getWidth]
    if {[catch {nearest_site $x $y $width $tap_reach} site]} { return 0 }
    lassign $site px py
    if {abs($px - $x) + abs($py - $y) > $tap_reach} { return 0 }
    foreach other $tap_sites {
        lassign $other ox oy
        if {abs($px - $ox) + abs($py - $oy) < $tap_spacing} { return 0 }
    }
    lappend tap_sites [list $px $py]
    return 1
}

# A tree cell of master at the free site nearest to (x, y), fixed there
proc clock_top::place_cell {block name master x y} {
    variable row_used
    variable row_height
    set master [[ord::get_db] findMaster $master]
    lassign [nearest_site $x $y [$master getWidth]] px py orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    lappend row_used($py) [list $px [expr {$px + [$master getWidth]}]]
    set row_used($py) [lsort -integer -index 0 $row_used($py)]
    return $inst
}

proc clock_top::output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# Inst's output drives a new clock net, and loads (iterms) join it
proc clock_top::drive {block inst loads} {
    set net [odb::dbNet_create $block [$inst getName]_net]
    $net setSigType CLOCK
    [output_pin $inst] connect $net
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Builds the cells and nets from the core_clk port to the taps. The sinks
# stay on the port's net until attach_sinks moves them to the taps.
proc clock_top::build {block} {
    variable ribs
    variable taps_per_run
    variable inverter
    variable tap_buffer
    variable prefix
    variable tap_sites {}
    index $block

    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set width  [$core dx]
    set height [$core dy]
    set spine_x [expr {$x0 + $width / 2}]
    set centre_y [expr {$y0 + $height / 2}]
    set pitch_x [expr {$width / (2 * $taps_per_run)}]
    set pitch_y [expr {$height / $ribs}]
    set segment_taps [expr {$taps_per_run / 2}]

    set port [$block findBTerm core_clk]
    set port_net [$port getNet]
    set pin [$port getBBox]
    set port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set port_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Port driver and spine drivers
    set driver [place_cell $block ${prefix}_port $inverter $port_x $port_y]
    [$driver findITerm A] connect $port_net
    set halves {}
    foreach side {south north} {
        lappend halves $side [place_cell $block ${prefix}_spine_$side $inverter $spine_x $centre_y]
    }
    drive $block $driver [lmap {side inst} $halves { $inst findITerm A }]

    # Ribs, their segments and the taps
    set spine_loads {south {} north {}}
    set taps 0
    for {set rib 0} {$rib < $ribs} {incr rib} {
        set rib_y [expr {$y0 + $rib * $pitch_y + $pitch_y / 2}]
        set side [expr {$rib_y < $centre_y ? "south" : "north"}]
        foreach run {west east} sign {-1 1} {
            set rib_driver [place_cell $block ${prefix}_rib_${rib}_$run $inverter $spine_x $rib_y]
            dict lappend spine_loads $side [$rib_driver findITerm A]
            set segments {}
            for {set segment 0} {$segment < 2} {incr segment} {
                set centre [expr {$spine_x + $sign * ($segment * $segment_taps + $segment_taps / 2) * $pitch_x}]
                set segment_driver [place_cell $block ${prefix}_segment_${rib}_${run}_$segment $inverter $centre $rib_y]
                lappend segments [$segment_driver findITerm A]
                set loads {}
                for {set k 0} {$k < $segment_taps} {incr k} {
                    set index [expr {$segment * $segment_taps + $k}]
                    set tap_x [expr {$spine_x + $sign * ($index * $pitch_x + $pitch_x / 2)}]
                    if {![tap_site_near $tap_x $rib_y]} continue
                    set tap [place_cell $block ${prefix}_tap_${rib}_${run}_$index $tap_buffer $tap_x $rib_y]
                    lappend loads [$tap findITerm A]
                    incr taps
                }
                if {![llength $loads]} {
                    odb::dbInst_destroy $segment_driver
                    set segments [lrange $segments 0 end-1]
                    continue
                }
                drive $block $segment_driver $loads
            }
            drive $block $rib_driver $segments
        }
    }
    foreach {side inst} $halves {
        drive $block $inst [dict get $spine_loads $side]
    }
    hold $block 1
    puts "clock_top: [llength [cells $block]] cells, $taps of them taps, on a spine at x [expr {$spine_x / 1000.0}] um with $ribs ribs"
}

# Repair and the tree builder leave the top's cells and nets as they are
proc clock_top::hold {block on} {
    foreach inst [cells $block] {
        $inst setDoNotTouch $on
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal]} { $net setDoNotTouch $on }
        }
    }
}

# Tree cells of the top, by name
proc clock_top::cells {block} {
    variable prefix
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

proc clock_top::tap_cells {block} {
    variable prefix
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ${prefix}_tap_* $name] && ![string match *_delay $name]} { lappend cells $inst }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every clock pin on the core_clk port's net goes to the nearest tap, the
# SRAM clock pins included.
proc clock_top::attach_sinks {block} {
    variable prefix
    set port_net [[$block findBTerm core_clk] getNet]
    hold $block 0
    set taps {}
    foreach inst [tap_cells $block] {
        set box [$inst getBBox]
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} { set net [drive $block $inst {}] }
        lappend taps [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
    }

    set gate ""
    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ${prefix}_* [$inst getName]]} continue
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set gate $inst
            continue
        }
        lappend sinks $iterm
    }

    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set best ""
        set best_cost 0
        foreach tap $taps {
            lassign $tap inst tx ty net
            set cost [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        $iterm disconnect
        $iterm connect $best
        dict incr counts [$best getName]
    }

    # The gate's own tree reaches the reset synchronizer at the west edge,
    # the scan lockup latches and the registers along the PSF channels, so
    # the tree builder needs about twice a tap's delay below it. The gate
    # therefore stands beside the port driver and takes the port's clock,
    # so that its branch ends with the taps' branches.
    if {$gate ne ""} {
        index $block
        lassign [[$block findInst ${prefix}_port] getLocation] px py
        lassign [nearest_site $px $py [[$gate getMaster] getWidth]] px py orient
        $gate setOrient $orient
        $gate setLocation $px $py
        $gate setPlacementStatus FIRM
        puts "clock_top: [$gate getName] beside the port driver at ([expr {$px / 1000.0}], [expr {$py / 1000.0}]) um"
    }

    set empty 0
    foreach tap $taps {
        lassign $tap inst tx ty net
        if {![dict exists $counts [$net getName]]} {
            puts "clock_top: [$inst getName] has no sinks and is removed"
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
            incr empty
        }
    }
    hold $block 1
    set figures [lsort -integer [dict values $counts]]
    puts "clock_top: [llength $sinks] clock pins on [dict size $counts] taps, [lindex $figures 0] to [lindex $figures end] a tap"
    set names {}
    dict for {name count} $counts { lappend names $name }
    return $names
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Clock pins below a cell's output, through the tree's buffers, inverters
# and the clock gate
proc clock_top::pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && ([is_repeater $inst] || [$master findMTerm GCLK] ne "NULL")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pins {*}[pins_below [$output getNet]] }
            }
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

# Latest late arrival below each branch root: the taps, and the AXI clock
# gate, whose branch starts a level higher
proc clock_top::branch_arrivals {block} {
    set arrivals {}
    set roots [tap_cells $block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { lappend roots $inst }
    }
    foreach inst $roots {
        set latest ""
        foreach iterm [pins_below [[output_pin $inst] getNet]] {
            set pin [sta::find_pin [$iterm getName]]
            if {$pin in {"" NULL}} continue
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} continue
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        }
        if {$latest eq ""} { error "clock_top: no timed clock pin below [$inst getName]" }
        lappend arrivals [$inst getName] $latest
    }
    return $arrivals
}

# Early branches are slowed to end with the latest one. A tap steps down a
# ladder of weaker buffers and delay cells ahead of it on its segment, and
# the AXI clock gate gets delay cells ahead of it. A step is taken back where
# the branch then ends more than tolerance after the latest branch as it was
# before, or the tap's output slew passes slew_limit.
proc clock_top::balance_taps {block tolerance slew_limit {rounds 12}} {
    variable tap_buffer
    set delays {{} sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
                sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
    set roots [tap_cells $block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { lappend roots $inst }
    }
    foreach inst $roots {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set ladder($name) {}
        foreach delay $delays {
            if {$master eq $tap_buffer} {
                lappend ladder($name) [list $master $delay] [list sky130_fd_sc_hd__clkbuf_8 $delay]
            } else {
                lappend ladder($name) [list $master $delay]
            }
        }
        set rung($name) 0
    }
    index $block
    hold $block 0
    set arrivals [branch_arrivals $block]
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    for {set round 1} {$round <= $rounds} {incr round} {
        puts [format "clock_top: balance round %d, branches end %.3f to %.3f ns" $round \
            [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
        set stepped {}
        dict for {name arrival} $arrivals {
            if {$target - $arrival <= $tolerance || [info exists blocked($name)]} continue
            if {$rung($name) + 1 >= [llength $ladder($name)]} continue
            set old [lindex $ladder($name) $rung($name)]
            incr rung($name)
            set_rung $block [$block findInst $name] $old [lindex $ladder($name) $rung($name)]
            lappend stepped $name
        }
        if {![llength $stepped]} break
        estimate_parasitics -placement
        set arrivals [branch_arrivals $block]
        set undone 0
        foreach name $stepped {
            set inst [$block findInst $name]
            set slew [get_property [sta::find_pin [[output_pin $inst] getName]] slew_max]
            if {[dict get $arrivals $name] > $target + $tolerance || $slew > $slew_limit} {
                set old [lindex $ladder($name) $rung($name)]
                incr rung($name) -1
                set_rung $block $inst $old [lindex $ladder($name) $rung($name)]
                # A weaker buffer that breaks the slew limit leaves the
                # ladder, and the delay cells go on with the strong one.
                if {$slew > $slew_limit && [lindex $old 0] ne $tap_buffer} {
                    set kept {}
                    foreach step $ladder($name) {
                        if {[lindex $step 0] eq $tap_buffer || $step eq [lindex $ladder($name) $rung($name)]} { lappend kept $step }
                    }
                    set rung($name) [lsearch -exact $kept [lindex $ladder($name) $rung($name)]]
                    set ladder($name) $kept
                    incr undone
                    continue
                }
                set blocked($name) 1
                puts [format "clock_top: %s stays at %s, the next step ends it at %.3f ns with a slew of %.3f ns" \
                    $name [lindex $ladder($name) $rung($name)] [dict get $arrivals $name] $slew]
                incr undone
            }
        }
        if {$undone} {
            estimate_parasitics -placement
            set arrivals [branch_arrivals $block]
        }
    }
    hold $block 1
    list [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]
}

proc clock_top::clock_input {inst} {
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK] }
    return $pin
}

# A tap's master, and the delay cell ahead of it, from rung old to rung new
proc clock_top::set_rung {block inst old new} {
    lassign $old old_master old_delay
    lassign $new master delay
    if {$master ne $old_master} { $inst swapMaster [[ord::get_db] findMaster $master] }
    if {$delay eq $old_delay} return
    set name [$inst getName]_delay
    set existing [$block findInst $name]
    if {$existing ne "NULL"} {
        set input [[$existing findITerm A] getNet]
        set output [[$existing findITerm X] getNet]
        [clock_input $inst] disconnect
        [clock_input $inst] connect $input
        odb::dbInst_destroy $existing
        odb::dbNet_destroy $output
    }
    if {$delay eq ""} return
    set input [clock_input $inst]
    lassign [$inst getLocation] x y
    set cell [place_cell $block $name $delay $x $y]
    [$cell findITerm A] connect [$input getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$cell findITerm X] connect $net
}
