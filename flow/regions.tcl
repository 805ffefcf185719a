# ----------------------------------------------------------------------------
# regions.tcl - floorplan columns, found from the placed macros
# ----------------------------------------------------------------------------

# Column boxes in database units, west to east: front end, window buffers,
# lane column, PSF block and the east strip of pass-through stage 2.
proc floorplan_regions {block {side_keepout 20.0} {east_strip 30.0}} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set margin [expr {round($side_keepout * $dbu)}]

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        regexp {([a-z_]+?)[0-9]*[./]macro$} [$inst getName] -> group
        foreach {key value function} [list min [$box xMin] min max [$box xMax] max] {
            if {![info exists edge($group,$key)]} {
                set edge($group,$key) $value
            } else {
                set edge($group,$key) [tcl::mathfunc::$function $edge($group,$key) $value]
            }
        }
    }
    foreach group {win_buf psf_bank} {
        if {![info exists edge($group,min)]} { error "regions: no $group macros placed" }
    }

    set bottom [$core yMin]
    set top    [$core yMax]
    set window_west [expr {$edge(win_buf,min) - $margin}]
    set window_east [expr {$edge(win_buf,max) + $margin}]
    set psf_west    [expr {$edge(psf_bank,min) - $margin}]
    set psf_east    [expr {$edge(psf_bank,max) + $margin}]
    set strip_west  [expr {[$core xMax] - round($east_strip * $dbu)}]

    dict create \
        front  [list [$core xMin]  $bottom $window_west $top] \
        window [list $window_west  $bottom $window_east $top] \
        lane   [list $window_east  $bottom $psf_west    $top] \
        psf    [list $psf_west     $bottom $strip_west  $top] \
        east   [list $strip_west   $bottom [$core xMax] $top]
}

# Overlap of two boxes {x0 y0 x1 y1}, in square database units
proc box_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# {region {cell_um2 placeable_um2 channel_um2}} for each region: cell area
# (taps aside) on the placeable rows, the row area less soft blockages, and
# the area of the repeaters that repair put into the channels
proc region_densities {block} {
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set regions [floorplan_regions $block]
    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set result {}
    dict for {name region} $regions {
        set rows 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set piece [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set area [box_overlap $region $piece]
            if {$area == 0.0} continue
            set rows [expr {$rows + $area}]
            foreach blocked $soft {
                lassign $piece x0 y0 x1 y1
                lassign $region rx0 ry0 rx1 ry1
                set clipped [list [expr {max($x0, $rx0)}] $y0 [expr {min($x1, $rx1)}] $y1]
                set rows [expr {$rows - [box_overlap $clipped $blocked]}]
            }
        }
        set cells 0.0
        set channel 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
            set box [$inst getBBox]
            set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set inside [box_overlap $region $outline]
            if {$inside == 0.0} continue
            set blocked 0.0
            foreach area $soft { set blocked [expr {$blocked + [box_overlap $area $outline]}] }
            set blocked [expr {min($blocked, $inside)}]
            set cells [expr {$cells + $inside - $blocked}]
            set channel [expr {$channel + $blocked}]
        }
        dict set result $name [list [expr {$cells / $dbu2}] [expr {$rows / $dbu2}] [expr {$channel / $dbu2}]]
    }
    return $result
}
