# ----------------------------------------------------------------------------
# clock_branches.tcl - core_clk branches: tap arrival, local tree, spread
# ----------------------------------------------------------------------------
# BRANCHES_DEF names the layout and BRANCHES_SPEF its slow-corner parasitics;
# an empty BRANCHES_SPEF times the placement estimate with the tree stage's
# clock wire model. BRANCHES_OUT receives one line a branch root (each tap
# and the AXI clock gate): its master, place, clock pins, the late arrival
# at its clock input, the earliest and latest clock pin below it, the
# latest pin's depth below the root, and the delay cells ahead of it, at
# the slow corner with the long-life derates. Records compare the tree stage
# with the routed design through these files.

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join $flow_dir clock_top.tcl]

set def  $::env(BRANCHES_DEF)
set spef [expr {[info exists ::env(BRANCHES_SPEF)] ? $::env(BRANCHES_SPEF) : ""}]
set out  $::env(BRANCHES_OUT)

set missing {}
if {![file isfile $def]} { lappend missing $def }
if {$spef ne "" && ![file isfile $spef]} { lappend missing $spef }
require_inputs "CLOCK BRANCHES" $missing

read_func_layout $def
set_kit_rc
if {$spef eq ""} {
    # The tree stage's clock wire model (flow/cts.tcl)
    set_wire_rc -clock -h_resistance 1.68e-05 -h_capacitance 2.443e-04 -v_resistance 2.24e-04 -v_capacitance 1.615e-04
    estimate_parasitics -placement
    puts "note parasitics estimated from the placement"
} else {
    read_spef $spef
    puts "note parasitics read from $spef"
}
# The arrival property crashes the timer before its graph exists.
report_worst_slack -max

proc late {iterm} {
    set value [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    if {![string is double -strict $value]} { error "no late arrival at [$iterm getName]" }
    return $value
}

# Cells from a clock pin up to the root
proc depth {iterm root} {
    set count 0
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        incr count
        if {$inst eq $root} break
        set net [[clock_top::clock_input $inst] getNet]
    }
    return $count
}

set channel [open $out w]
puts $channel [format "%-36s %-16s %8s %8s %5s %7s %7s %7s %7s %5s %s" \
    root master x_um y_um pins input early late below depth delay_cells]
set roots 0
set earliest 1e9
set latest 0.0
foreach root [clock_top::branch_roots $block] {
    set pins [clock_top::pins_below [[clock_top::output_pin $root] getNet]]
    if {![llength $pins]} { error "no clock pin below [$root getName]" }
    set early 1e9
    set late_pin ""
    set late 0.0
    foreach iterm $pins {
        set arrival [late $iterm]
        set early [expr {min($early, $arrival)}]
        if {$arrival > $late} { set late $arrival; set late_pin $iterm }
    }
    set input [late [clock_top::clock_input $root]]
    set cells {}
    for {set k 1} {[set cell [$block findInst [$root getName]_delay$k]] ne "NULL"} {incr k} {
        lappend cells [string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName]]
    }
    lassign [$root getLocation] x y
    puts $channel [format "%-36s %-16s %8.1f %8.1f %5d %7.3f %7.3f %7.3f %7.3f %5d %s" \
        [$root getName] [string map {sky130_fd_sc_hd__ ""} [[$root getMaster] getName]] [um $x] [um $y] \
        [llength $pins] $input $early $late [expr {$late - $input}] [depth $late_pin $root] \
        [expr {[llength $cells] ? [join $cells ,] : "-"}]]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    incr roots
}
close $channel
verdict [expr {$roots > 0}] [format "%d branch roots, clock pins %.3f to %.3f ns, written to %s" $roots $earliest $latest $out]
finish_check "CLOCK BRANCHES"
