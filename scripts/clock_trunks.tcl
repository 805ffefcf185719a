# ----------------------------------------------------------------------------
# clock_trunks.tcl - trunk layers, width and spacing on the routed layout
# ----------------------------------------------------------------------------
# CHECK_DEF names the routed DEF.

source [file join [file dirname [info script]] clock_tree.tcl]

read_layout $::env(CHECK_DEF)
set tech  [[ord::get_db] getTech]

set trunk_layers {met4 met5}
# A trunk pin is joined to its met4 column by a via stack on the pin and a
# met3 step of at most 4.2 um, whose end and via pad reach 0.34 um further.
# Pieces below met4, and met4 and met5 pieces below double width, must lie
# within this distance of a pin of their net.
set access_reach 4.6

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------
set network [clock_network $block]
set trunks  [trunk_nets $network]
foreach port [clock_ports $block] {
    set count [llength [lsearch -all -exact [lmap name $trunks { dict get [dict get $network nets $name] port }] $port]]
    verdict [expr {$count > 0}] "$port has $count trunk nets from its root to the last buffer level"
}

foreach layer $trunk_layers {
    set tech_layer [$tech findLayer $layer]
    set default_width($layer)   [$tech_layer getWidth]
    set default_spacing($layer) [$tech_layer getSpacing]
}

# ----------------------------------------------------------------------------
# Rule, layers and widths
# ----------------------------------------------------------------------------
set no_rule {}
set weak_rule {}
set unrouted {}
set off_layer {}
set narrow {}
set lower_length 0.0
set lower_longest 0.0
set trunk_length 0.0
set trunk_segments {}
set tapered 0

foreach name $trunks {
    set net [$block findNet $name]

    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        lappend no_rule $name
    } else {
        foreach layer $trunk_layers {
            set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
            if {$layer_rule eq "NULL" \
                    || [$layer_rule getWidth] < 2 * $default_width($layer) \
                    || [$layer_rule getSpacing] < 2 * $default_spacing($layer)} {
                lappend weak_rule "$name ([$rule getName] on $layer)"
            } else {
                set spacing($name,$layer) [$layer_rule getSpacing]
            }
        }
    }

    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        lappend unrouted $name
        continue
    }

    set pin_boxes {}
    foreach iterm [$net getITerms] { lappend pin_boxes [iterm_box $iterm] }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set reach [expr {round($access_reach * $dbu)}]

    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 kind
        if {$kind ne "segment"} continue
        set length [um [expr {max($x1 - $x0, $y1 - $y0)}]]
        set width  [expr {min($x1 - $x0, $y1 - $y0)}]
        set near 0
        foreach box $pin_boxes {
            lassign $box px0 py0 px1 py1
            if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
                set near 1
                break
            }
        }
        if {$layer in $trunk_layers} {
            set trunk_length [expr {$trunk_length + $length}]
            lappend trunk_segments [list $name $layer $x0 $y0 $x1 $y1]
            if {$width >= 2 * $default_width($layer)} continue
            if {$near} {
                incr tapered
                continue
            }
            lappend narrow [format "%s %s %.2f um wide, %.1f um at (%.1f, %.1f)" $name $layer [um $width] \
                $length [um $x0] [um $y0]]
            continue
        }
        set lower_length [expr {$lower_length + $length}]
        set lower_longest [expr {max($lower_longest, $length)}]
        if {!$near} {
            lappend off_layer [format "%s %s %.1f um at (%.1f, %.1f)" $name $layer $length [um $x0] [um $y0]]
        }
    }
}

verdict [expr {![llength $no_rule]}] "[llength $no_rule] of [llength $trunks] trunk nets without a non-default rule[listed $no_rule]"
verdict [expr {![llength $weak_rule]}] "[llength $weak_rule] trunk rules below double width and spacing on met4 and met5[listed $weak_rule]"
verdict [expr {![llength $unrouted]}] "[llength $unrouted] trunk nets without routed wires[listed $unrouted]"
verdict [expr {![llength $off_layer]}] [format "%d trunk segments below met4 beyond %.1f um of a pin%s" \
    [llength $off_layer] $access_reach [listed $off_layer]]
verdict [expr {![llength $narrow]}] [format "%d trunk segments on met4 and met5 below double width beyond %.1f um of a pin%s" \
    [llength $narrow] $access_reach [listed $narrow]]
list_faults "no rule" $no_rule
list_faults "weak rule" $weak_rule
list_faults unrouted $unrouted
list_faults "below met4" $off_layer
list_faults narrow $narrow
puts [format "note trunk wire %.0f um on met4 and met5, %.0f um of pin access below, longest piece %.1f um" \
    $trunk_length $lower_length $lower_longest]
puts "note $tapered tapered segments on met4 and met5 at pins"

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
# Every shape of another net on met4 or met5, wires, via pads and supply
# straps alike, keeps the rule's spacing from the trunk segments. Segments
# are binned on a coarse grid so that each shape meets only its neighbours.
set bin [expr {round(50.0 * $dbu)}]
set halo 0
foreach key [array names spacing] { set halo [expr {max($halo, $spacing($key))}] }
set index 0
foreach segment $trunk_segments {
    lassign $segment name layer x0 y0 x1 y1
    for {set bx [expr {($x0 - $halo) / $bin}]} {$bx <= ($x1 + $halo) / $bin} {incr bx} {
        for {set by [expr {($y0 - $halo) / $bin}]} {$by <= ($y1 + $halo) / $bin} {incr by} {
            lappend bins($layer,$bx,$by) $index
        }
    }
    incr index
}

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
    set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
    expr {sqrt(double($dx) * $dx + double($dy) * $dy)}
}

set crowded {}
array set crowded_pairs {}
proc near_trunk {owner layer x0 y0 x1 y1} {
    set seen {}
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
            if {![info exists ::bins($layer,$bx,$by)]} continue
            foreach index $::bins($layer,$bx,$by) {
                if {$index in $seen} continue
                lappend seen $index
                lassign [lindex $::trunk_segments $index] name - sx0 sy0 sx1 sy1
                if {$name eq $owner || ![info exists ::spacing($name,$layer)]} continue
                set distance [gap [list $sx0 $sy0 $sx1 $sy1] [list $x0 $y0 $x1 $y1]]
                if {$distance < $::spacing($name,$layer)} {
                    set ::crowded_pairs($name,$owner) 1
                    lappend ::crowded [format "%s %s %.3f um from %s at (%.1f, %.1f)" $name $layer \
                        [um $distance] $owner [um $x0] [um $y0]]
                }
            }
        }
    }
}

if {[llength $trunk_segments]} {
    set neighbours 0
    foreach net [$block getNets] {
        set owner [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            set shapes [special_shapes $net]
        } else {
            set shapes [wire_shapes $net]
        }
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ni $trunk_layers} continue
            incr neighbours
            near_trunk $owner $layer $x0 $y0 $x1 $y1
        }
    }
    verdict [expr {![llength $crowded]}] [format "%d shapes of other nets inside the trunk spacing, of %d on met4 and met5, %d pairs of nets%s" \
        [llength $crowded] $neighbours [array size crowded_pairs] [listed $crowded]]
    list_faults spacing $crowded
} else {
    verdict 0 "no trunk segments on met4 or met5 to hold to the spacing rule"
}

finish_check "CLOCK TRUNK CHECK"
