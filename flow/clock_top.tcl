# ----------------------------------------------------------------------------
# clock_top.tcl - core_clk spine, ribs and tap buffers
# ----------------------------------------------------------------------------

# The upper levels of the core_clk tree are drawn here rather than by the
# tree builder. A port driver feeds two spine drivers at the core's centre,
# one for each half of a vertical spine, and each spine half feeds the
# drivers of the ribs on its side. The ribs lie on the free bands between
# the macro rows of the PSF columns, and the strips along the core's north
# and south edges, which the window buffers' rows west of the spine share,
# so that the taps stand beside the clock pins of those channels rather
# than over the macros (layout B40 had no tap east of the PSF columns' west
# edge, and local trees of 2.5 to 2.8 ns there). A rib is a pair of equal
# runs west and east of the spine, each run feeds two segments, and each
# segment ends in taps at an equal pitch. The four inverting levels keep
# the clock's phase, and the taps are buffers. The tree builder then builds
# the local trees below the taps alone.
namespace eval clock_top {
    variable taps_per_run  8
    variable band          12000
    variable tap_reach     60000
    variable tap_spacing   40000
    variable min_sinks     80
    # Distance between the spine drivers and the rib drivers' rows, and
    # twice the offset of a run's rib driver from the spine towards its run
    variable driver_clearance 40000

    # Delay cells ahead of taps, fastest first. They share the places of
    # their input and output pins, so that the balance stage can swap them
    # on the routed design without touching the trunks' wires.
    variable delay_cells {
        sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
        sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
    }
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
# rib, and no other tap stands within tap_spacing of that site. Taps are
# not moved further, into the narrow upright channels beside the PSF banks:
# their trunks stayed off the rule there.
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

# The free bands at x between y0 and y1: {lo hi} pieces of the column that
# no macro, grown by the band, covers, at least two rows tall
proc clock_top::free_bands {x y0 y1} {
    variable keepouts
    variable row_height
    set covered {}
    foreach box $keepouts {
        lassign $box k0 l0 k1 l1
        if {$x >= $k0 && $x <= $k1} { lappend covered [list $l0 $l1] }
    }
    set bands {}
    set lo $y0
    foreach piece [lsort -integer -index 0 $covered] {
        lassign $piece l0 l1
        if {$l0 > $lo && $l0 - $lo >= 2 * $row_height} { lappend bands [list $lo [expr {min($l0, $y1)}]] }
        set lo [expr {max($lo, $l1)}]
    }
    if {$y1 - $lo >= 2 * $row_height} { lappend bands [list $lo $y1] }
    return $bands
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
    variable driver_clearance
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
    set segment_taps [expr {$taps_per_run / 2}]

    set port [$block findBTerm core_clk]
    set port_net [$port getNet]
    set pin [$port getBBox]
    set port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set port_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Ribs on the middles of the free bands across the east run's outer
    # segment, each with a driver for each run beside the spine
    set rib_ys {}
    foreach band [free_bands [expr {$spine_x + 6 * $pitch_x}] $y0 [expr {$y0 + $height}]] {
        lassign $band lo hi
        lappend rib_ys [expr {($lo + $hi) / 2}]
    }

    # Port driver and spine drivers. The spine drivers stand at the core's
    # centre, but clear of the rows of the rib drivers: on layout B43 a rib
    # lay on the centre row, its drivers stood beside the spine drivers, and
    # the north spine's trunk found no way on the rule through five trunk
    # passes.
    set driver [place_cell $block ${prefix}_port $inverter $port_x $port_y]
    [$driver findITerm A] connect $port_net
    set halves {}
    foreach side {south north} sign {-1 1} {
        set spine_y $centre_y
        foreach rib_y $rib_ys {
            if {abs($rib_y - $spine_y) < $driver_clearance} { set spine_y [expr {$rib_y + $sign * $driver_clearance}] }
        }
        lappend halves $side [place_cell $block ${prefix}_spine_$side $inverter $spine_x $spine_y]
    }
    drive $block $driver [lmap {side inst} $halves { $inst findITerm A }]
    set spine_loads {south {} north {}}
    set taps 0
    for {set rib 0} {$rib < [llength $rib_ys]} {incr rib} {
        set rib_y [lindex $rib_ys $rib]
        set side [expr {$rib_y < $centre_y ? "south" : "north"}]
        foreach run {west east} sign {-1 1} {
            set rib_driver [place_cell $block ${prefix}_rib_${rib}_$run $inverter \
                [expr {$spine_x + $sign * $driver_clearance / 2}] $rib_y]
            dict lappend spine_loads $side [$rib_driver findITerm A]
            set segments {}
            for {set segment 0} {$segment < 2} {incr segment} {
                set loads {}
                set xs {}
                set ys {}
                for {set k 0} {$k < $segment_taps} {incr k} {
                    set index [expr {$segment * $segment_taps + $k}]
                    set tap_x [expr {$spine_x + $sign * ($index * $pitch_x + $pitch_x / 2)}]
                    if {![tap_site_near $tap_x $rib_y]} continue
                    set tap [place_cell $block ${prefix}_tap_${rib}_${run}_$index $tap_buffer $tap_x $rib_y]
                    lappend loads [$tap findITerm A]
                    lassign [$tap getLocation] tx ty
                    lappend xs $tx
                    lappend ys $ty
                    incr taps
                }
                if {![llength $loads]} continue

                # The segment driver stands beside its tap nearest the
                # spine (segment_places).
                set inner [inner_tap $xs $spine_x]
                set segment_driver [place_cell $block ${prefix}_segment_${rib}_${run}_$segment $inverter \
                    [lindex $xs $inner] [lindex $ys $inner]]
                lappend segments [$segment_driver findITerm A]
                drive $block $segment_driver $loads
            }
            if {[llength $segments]} {
                drive $block $rib_driver $segments
            }
        }
    }
    foreach {side inst} $halves {
        drive $block $inst [dict get $spine_loads $side]
    }
    hold $block 1
    puts "clock_top: [llength [cells $block]] cells, $taps of them taps, on a spine at x [expr {$spine_x / 1000.0}] um with [llength $rib_ys] ribs at y [lmap y $rib_ys { format %.1f [expr {$y / 1000.0}] }] um"
}

# Index of the x nearest to the spine
proc clock_top::inner_tap {xs spine_x} {
    set best 0
    for {set k 1} {$k < [llength $xs]} {incr k} {
        if {abs([lindex $xs $k] - $spine_x) < abs([lindex $xs $best] - $spine_x)} { set best $k }
    }
    return $best
}

# Each segment driver stands at the free site nearest to its tap nearest the
# spine, so that its rib runs no further out than that tap, and the segment
# net takes the rest of the run. The rib driver drives the met5 run alone:
# with the segment drivers among their taps, the rib of layout B67 that lay
# across the core's middle carried 0.48 pF and left 0.601 ns of slew at its
# outer segment's input at the slow corner, against 0.6 ns allowed, where a
# segment net, whose driver has four tap inputs and some 600 um of met5,
# took at most 0.28 ns. Run again once taps are removed, since a segment
# driver left where a removed tap stood made the rib of layout B67's north
# strip reach past a pix_clk buffer there, and neither trunk found a way on
# the rule.
proc clock_top::segment_places {block} {
    variable prefix
    set core [$block getCoreArea]
    set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set moved 0
    foreach inst [cells $block] {
        if {![string match ${prefix}_segment_* [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [[[output_pin $inst] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set inner [inner_tap $xs $spine_x]
        $inst setPlacementStatus PLACED
        index $block
        set width [[$inst getMaster] getWidth]
        lassign [nearest_site [lindex $xs $inner] [lindex $ys $inner] $width] px py orient
        lassign [$inst getLocation] ox oy
        if {$px != $ox || $py != $oy} {
            $inst setOrient $orient
            $inst setLocation $px $py
            incr moved
        }
        $inst setPlacementStatus FIRM
    }
    puts "clock_top: $moved segment drivers moved beside their tap nearest the spine"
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
        if {[string match ${prefix}_tap_* $name] && ![string match *_delay* $name]} { lappend cells $inst }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every clock pin on the core_clk port's net goes to the nearest tap, the
# SRAM clock pins included.
proc clock_top::nearest_tap {iterm taps} {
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
    return $best
}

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
        set best [nearest_tap $iterm $taps]
        $iterm disconnect
        $iterm connect $best
        dict incr counts [$best getName]
    }

    # A tap with few clock pins has a local tree far faster than the others,
    # which no delay step can make up, so its pins go to the next taps. The
    # tap with the fewest goes first, and the counts are taken again after
    # each, so that the sparse pins of a band gather on its remaining taps.
    # Keeping a removed tap's pins on its own rib's taps (layouts B50 and
    # B51) kept taps in a window buffers' channel and in the 25 um strip over
    # a map, whose trunks stayed off the rule (record R22).
    variable min_sinks
    while {[dict size $counts] > 1} {
        lassign [lsort -integer -stride 2 -index 1 $counts] name count
        if {$count >= $min_sinks} break
        set index [lsearch -index 3 -exact $taps [$block findNet $name]]
        set tap [lindex $taps $index]
        set taps [lreplace $taps $index $index]
        set net [lindex $tap 3]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set best [nearest_tap $iterm $taps]
            $iterm disconnect
            $iterm connect $best
            dict incr counts [$best getName]
        }
        dict unset counts $name
        puts "clock_top: [[lindex $tap 0] getName] gives its $count clock pins to the taps nearby and is removed"
        odb::dbNet_destroy $net
        odb::dbInst_destroy [lindex $tap 0]
    }

    # The gate's own tree reaches the reset synchronizer at the west edge,
    # the scan lockup latches and the registers along the PSF channels, so
    # the tree builder needs about twice a tap's delay below it. The gate
    # therefore takes the clock of the spine half beside its registers, a
    # level above the ribs, and stands on the spine at their median row.
    if {$gate ne ""} {
        set ys {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend ys [lindex [[$iterm getInst] getLocation] 1]
        }
        set ys [lsort -integer $ys]
        set median [lindex $ys [expr {[llength $ys] / 2}]]
        set core [$block getCoreArea]
        set side [expr {$median >= ([$core yMin] + [$core yMax]) / 2 ? "north" : "south"}]
        set spine [[[$block findInst ${prefix}_spine_$side] findITerm Y] getNet]
        index $block
        set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
        lassign [nearest_site $spine_x $median [[$gate getMaster] getWidth]] px py orient
        $gate setOrient $orient
        $gate setLocation $px $py
        $gate setPlacementStatus FIRM
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $spine
        puts "clock_top: [$gate getName] on the $side spine at ([expr {$px / 1000.0}], [expr {$py / 1000.0}]) um"
    }

    foreach tap $taps {
        lassign $tap inst tx ty net
        if {![dict exists $counts [$net getName]]} {
            puts "clock_top: [$inst getName] has no sinks and is removed"
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
        }
    }

    # Drivers left without loads go too.
    for {set pruned 1} {$pruned} {} {
        set pruned 0
        foreach inst [cells $block] {
            set net [[output_pin $inst] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            puts "clock_top: [$inst getName] drives no taps and is removed"
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            odb::dbInst_destroy $inst
            set pruned 1
        }
    }
    segment_places $block
    hold $block 1
    set figures [lsort -integer [dict values $counts]]
    puts "clock_top: [llength $sinks] clock pins on [dict size $counts] taps, [lindex $figures 0] to [lindex $figures end] a tap"
    set names {}
    dict for {name count} $counts { lappend names $name }
    return $names
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder gives each SRAM clock pin a leaf of its own, which ends
# 0.2 to 0.5 ns before the registers' leaves (record R17). Each such pin goes
# to the nearest leaf of registers within reach that drives fewer than
# fanout pins and no other SRAM clock pin, and its own leaf is removed. A
# join is kept only while the leaf's clock pins stay within slew_limit on
# the placement estimate at the slow corner, else the next leaf is tried: on
# layout B67 one leaf of 13 registers took the clock pins of two window
# buffers and read 163 ps of clock-pin slew at the typical corner, where 150
# ps is allowed.
proc clock_top::join_macro_pins {block reach fanout slew_limit} {
    set register_leaves {}
    set lone {}
    # Only the taps' leaves: a leaf below the AXI clock gate carries the
    # gated clock, and an SRAM clock pin joined to one on layout B52 was
    # clocked by it (sign-off's equivalence and gate-level simulation failed).
    foreach leaf [leaf_drivers $block [tap_cells $block]] {
        set net [[output_pin $leaf] getNet]
        set macro_pins {}
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm } else { incr others }
        }
        if {[llength $macro_pins] && !$others} {
            lappend lone [list $leaf $macro_pins]
        } elseif {$others && ![llength $macro_pins]} {
            lappend register_leaves $leaf
        }
    }
    estimate_parasitics -placement
    set moved 0
    set refused 0
    foreach item $lone {
        lassign $item leaf pins
        set joined 0
        foreach pin $pins {
            lassign [$pin getAvgXY] found px py
            set near {}
            foreach candidate $register_leaves {
                set net [[output_pin $candidate] getNet]
                if {[llength [$net getITerms]] > $fanout} continue
                lassign [$candidate getLocation] cx cy
                set distance [expr {abs($cx - $px) + abs($cy - $py)}]
                if {$distance <= $reach} { lappend near [list $candidate $distance] }
            }
            set old [$pin getNet]
            foreach item [lsort -integer -index 1 $near] {
                set candidate [lindex $item 0]
                set net [[output_pin $candidate] getNet]
                $pin disconnect
                $pin connect $net
                estimate_parasitics -placement
                set slew [leaf_slew $net]
                if {$slew <= $slew_limit} {
                    set at [lsearch -exact $register_leaves $candidate]
                    set register_leaves [lreplace $register_leaves $at $at]
                    puts [format "clock_top: %s joins %s, clock-pin slew %.3f ns" [$pin getName] [$net getName] $slew]
                    incr joined
                    break
                }
                puts [format "clock_top: %s refused by %s, clock-pin slew %.3f ns" [$pin getName] [$net getName] $slew]
                $pin disconnect
                $pin connect $old
                incr refused
            }
        }
        incr moved $joined
        if {$joined == [llength $pins]} {
            set net [[output_pin $leaf] getNet]
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $net
        }
    }
    estimate_parasitics -placement
    puts "clock_top: $moved of [tcl::mathop::+ 0 {*}[lmap item $lone { llength [lindex $item 1] }]] SRAM clock pins on leaves of their own moved to register leaves, $refused joins refused for slew"
}

# Largest slew at the clock pins of a leaf net
proc clock_top::leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin in {"" NULL}} continue
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Whether an iterm is a register's or a macro's clock pin, as the skew and
# insertion targets count them: latch enables, such as the scan lockups',
# are left out.
proc clock_top::is_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    set mterm [$iterm getMTerm]
    expr {[$mterm getSigType] eq "CLOCK" && ![string match GATE* [$mterm getName]]}
}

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
        } elseif {[is_clock_pin $iterm]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Latest late arrival below each of roots, by name
proc clock_top::root_arrivals {roots} {
    set arrivals {}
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

# Branch roots: the taps, and the AXI clock gate, whose branch starts at the
# port
proc clock_top::branch_roots {block} {
    set roots [tap_cells $block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { lappend roots $inst }
    }
    return $roots
}

# Leaf drivers below the given roots, by default every branch root:
# repeaters that drive clock pins alone, those of the forwarded clock's port
# and of latches alone left out
proc clock_top::leaf_drivers {block {roots ""}} {
    if {$roots eq ""} { set roots [branch_roots $block] }
    set leaves {}
    set queue {}
    foreach root $roots { lappend queue [[output_pin $root] getNet] }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set below {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && [is_tree_level $inst]} { lappend below [[output_pin $inst] getNet] }
        }
        if {[llength $below]} {
            lappend queue {*}$below
            continue
        }
        if {![llength [pins_below $net]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} { lappend leaves [$iterm getInst] }
        }
    }
    return $leaves
}

# Roots whose branches end more than tolerance before target are slowed.
# Every rung of their ladders of {master delay_cell} is timed in turn, all
# roots on the same rung at once, since a root's rung hardly changes the
# others' arrivals, and each root then takes the rung that ends its branch
# nearest to target without passing target by more than tolerance, with its
# output slew within slew_limit. Returns the arrivals.
proc clock_top::slow_branches {block roots ladders target tolerance slew_limit} {
    set arrivals [root_arrivals $roots]
    set early {}
    dict for {name arrival} $arrivals {
        if {$target - $arrival > $tolerance} {
            lappend early $name
            set best($name) 0
            set gap($name) [expr {$target - $arrival}]
        }
    }
    set rungs [tcl::mathfunc::max 1 {*}[lmap name $early { llength [dict get $ladders $name] }]]
    for {set rung 1} {$rung < $rungs} {incr rung} {
        set stepped {}
        foreach name $early {
            set ladder [dict get $ladders $name]
            if {$rung >= [llength $ladder]} continue
            set_rung $block [$block findInst $name] [lindex $ladder [expr {$rung - 1}]] [lindex $ladder $rung]
            lappend stepped $name
        }
        if {![llength $stepped]} break
        estimate_parasitics -placement
        set timed [root_arrivals $roots]
        foreach name $stepped {
            set arrival [dict get $timed $name]
            set slew [get_property [sta::find_pin [[output_pin [$block findInst $name]] getName]] slew_max]
            if {$slew > $slew_limit || $arrival > $target + $tolerance} continue
            if {abs($target - $arrival) < $gap($name)} {
                set best($name) $rung
                set gap($name) [expr {abs($target - $arrival)}]
            }
        }
    }
    foreach name $early {
        set ladder [dict get $ladders $name]
        set last [expr {min($rungs, [llength $ladder]) - 1}]
        if {$last != $best($name)} {
            set_rung $block [$block findInst $name] [lindex $ladder $last] [lindex $ladder $best($name)]
        }
    }
    estimate_parasitics -placement
    root_arrivals $roots
}

# Early branches are slowed to end short_of before the latest one: a tap by
# a weaker buffer and a chain of delay cells ahead of it on its segment, the
# AXI clock gate by delay cells ahead of it. The balance stage then takes
# the branches to a common end on the routed design, since they came out up
# to 0.5 ns later once routed than on this estimate (record R18). The cell
# next to a padded root can then be swapped for a faster or a slower one of
# its family. The latest branches carry no such cell: one of the family's
# middle ahead of every tap, which would give them 0.14 ns of range
# downward, put the latest clock pin of layout B42 at 4.25 ns already at
# this estimate, against 4.5 ns allowed once routed. Leaves are left to
# that stage too: weaker leaves at this estimate came out up to 0.7 ns
# later. Returns the earliest and latest clock pin.
proc clock_top::balance {block tolerance tap_slew short_of} {
    variable tap_buffer
    variable delay_cells
    set delays [concat {{}} $delay_cells]
    set long [lindex $delay_cells end]
    foreach first $delay_cells { lappend delays [list $long $first] }
    lappend delays [list $long $long $long]
    index $block
    hold $block 0

    set roots [branch_roots $block]
    set ladders {}
    foreach inst $roots {
        set master [[$inst getMaster] getName]
        set ladder {}
        foreach delay $delays {
            lappend ladder [list $master $delay]
            if {$master eq $tap_buffer} {
                lappend ladder [list sky130_fd_sc_hd__clkbuf_8 $delay] [list sky130_fd_sc_hd__clkbuf_4 $delay]
            } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master] && $master ne "sky130_fd_sc_hd__sdlclkp_1"} {
                # The clock gate's weakest size is a step finer than the
                # first delay cell, which was 0.4 ns too coarse for the
                # gate's branch on layout B43.
                lappend ladder [list sky130_fd_sc_hd__sdlclkp_1 $delay]
            }
        }
        dict set ladders [$inst getName] $ladder
    }
    set arrivals [root_arrivals $roots]
    set target [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $short_of}]
    set arrivals [slow_branches $block $roots $ladders $target $tolerance $tap_slew]
    puts [format "clock_top: branches end %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

    hold $block 1

    set earliest ""
    set latest ""
    foreach root $roots {
        foreach iterm [pins_below [[output_pin $root] getNet]] {
            set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
            if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        }
    }
    list $earliest $latest
}

proc clock_top::clock_input {inst} {
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK] }
    return $pin
}

# A root's master, and the chain of delay cells ahead of it, from rung old to
# rung new
proc clock_top::set_rung {block inst old new} {
    lassign $old old_master old_delays
    lassign $new master delays
    if {$master ne $old_master} { $inst swapMaster [[ord::get_db] findMaster $master] }
    if {$delays eq $old_delays} return
    set name [$inst getName]_delay
    set input [clock_input $inst]
    for {set k 1} {[$block findInst $name$k] ne "NULL"} {incr k} {
        set cell [$block findInst $name$k]
        set source [[$cell findITerm A] getNet]
        set output [[$cell findITerm X] getNet]
        $input disconnect
        $input connect $source
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    lassign [$inst getLocation] x y
    set k 0
    foreach delay [lreverse $delays] {
        set cell [place_cell $block $name[incr k] $delay $x $y]
        [$cell findITerm A] connect [$input getNet]
        set net [odb::dbNet_create $block [$cell getName]_net]
        $net setSigType CLOCK
        $input disconnect
        $input connect $net
        [$cell findITerm X] connect $net
        set input [$cell findITerm A]
    }
}
