# ----------------------------------------------------------------------------
# layout_figures.tcl - outline, utilization, core_clk skew and insertion
# ----------------------------------------------------------------------------
# CHECK_STAGE floorplan checks the outline and the starting utilization,
# place the region budgets of the first placement, and final the outline
# and the core_clk tree at the slow corner.

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join $flow_dir regions.tcl]

set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place final}} { error "unknown stage '$stage'" }
read_layout $::env(CHECK_DEF) [expr {$stage eq "final" ? "slow" : ""}]
puts "note stage $stage, layout $::env(CHECK_DEF)"

set start_utilization 56.0
set utilization_tolerance 1.0
set region_budget 65.0
set skew_limit 0.6
set insertion_limit 4.5

proc region_table {block} {
    set table {}
    dict for {name figures} [region_densities $block] {
        lassign $figures cells rows
        lappend table $name $cells $rows [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
    }
    return $table
}

# ----------------------------------------------------------------------------
# Outline and starting utilization
# ----------------------------------------------------------------------------
# The die area limit is a goal of sign-off, so it is only reported here.
if {$stage in {floorplan final}} {
    set die    [$block getDieArea]
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set aspect [expr {$width / $height}]
    puts [format "note die %.1f x %.1f um, %.3f mm2" $width $height [expr {$width * $height / 1e6}]]
    verdict [expr {$aspect >= 1.4 && $aspect <= 1.6}] [format "aspect %.3f of width over height, 1.4 to 1.6 for 3:2 with the long side west to east" $aspect]
}

if {$stage eq "floorplan"} {
    # Cells are not placed yet, so the whole cell area counts against the
    # placeable rows of every region.
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
    }
    set cells [expr {$cells / $dbu / $dbu}]
    set placeable 0.0
    foreach {name - rows -} [region_table $block] { set placeable [expr {$placeable + $rows}] }
    set utilization [expr {$placeable > 0 ? 100.0 * $cells / $placeable : 0.0}]
    verdict [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}] \
        [format "starting utilization %.1f%% (%.0f of %.0f um2 placeable), %.0f%% planned within %.0f point" \
            $utilization $cells $placeable $start_utilization $utilization_tolerance]
}

# ----------------------------------------------------------------------------
# Region budgets
# ----------------------------------------------------------------------------
if {$stage eq "place"} {
    foreach {name cells rows density} [region_table $block] {
        verdict [expr {$rows > 0 && $density <= $region_budget}] \
            [format "region %-7s %5.1f%% of %8.0f um2 placeable at the first placement, at most %.0f%%" $name $density $rows $region_budget]
    }
}

# ----------------------------------------------------------------------------
# core_clk tree
# ----------------------------------------------------------------------------
# Arrivals are the late ones of the slow corner with the long-life derates,
# taken at every flop and macro clock pin behind the core_clk port, the
# gated AXI branch included.
if {$stage eq "final"} {
    read_sdc [file join $repo_dir constraints func.sdc]
    set_propagated_clock [all_clocks]
    read_check_parasitics $::env(CHECK_SPEF) $::env(CHECK_DEF) slow

    # The arrival property crashes the timer before its graph exists, so a
    # slack report builds the graph first.
    report_worst_slack -max

    set network [clock_network $block]
    set buffers 0
    set arrivals {}
    set unknown {}
    foreach entry [dict get $network pins] {
        lassign $entry name role port
        if {$port ne "core_clk"} continue
        if {$role eq "through"} { incr buffers }
        if {$role ni {register macro}} continue
        set pin [sta::find_pin $name]
        set arrival [expr {$pin in {"" NULL} ? "" : [get_property $pin arrival_max_rise]}]
        if {![string is double -strict $arrival]} {
            lappend unknown $name
            continue
        }
        lappend arrivals [list $name $arrival]
    }
    puts "note $buffers cells pass core_clk on between its port and the clock pins"
    verdict [expr {[llength $arrivals] > 0 && ![llength $unknown]}] \
        "[llength $arrivals] core_clk clock pins timed, [llength $unknown] without an arrival[listed $unknown]"
    if {[llength $arrivals]} {
        set arrivals [lsort -real -index 1 $arrivals]
        lassign [lindex $arrivals 0] early_pin early
        lassign [lindex $arrivals end] late_pin late
        verdict [expr {$late <= $insertion_limit}] [format "core_clk insertion delay %.3f ns at %s, at most %.1f" $late $late_pin $insertion_limit]
        verdict [expr {$late - $early <= $skew_limit}] [format "core_clk skew %.3f ns, from %.3f ns at %s, at most %.1f" \
            [expr {$late - $early}] $early $early_pin $skew_limit]
    }

    # Fill cells leave the session once timing is done, so that the
    # densities count cells alone.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
    }
    set cells 0.0
    set placeable 0.0
    foreach {name region_cells rows density} [region_table $block] {
        puts [format "note region %-7s %5.1f%% of %8.0f um2 placeable" $name $density $rows]
        set cells [expr {$cells + $region_cells}]
        set placeable [expr {$placeable + $rows}]
    }
    puts [format "note utilization %.1f%% of the placeable core on the final layout" [expr {100.0 * $cells / $placeable}]]
}

finish_check "LAYOUT FIGURES $stage"
