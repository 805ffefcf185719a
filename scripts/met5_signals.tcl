# ----------------------------------------------------------------------------
# met5_signals.tcl - no signal wire on met5 of the routed layout
# ----------------------------------------------------------------------------
# CHECK_DEF names the routed DEF.

source [file join [file dirname [info script]] clock_tree.tcl]

read_layout $::env(CHECK_DEF)

# Supply nets and the clock trunks may use met5, and nothing else may.
set trunks [trunk_nets [clock_network $block]]
foreach name $trunks { set allowed($name) 1 }

set routed 0
set offenders {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [info exists allowed($name)]} continue
    set shapes [concat [wire_shapes $net] [special_shapes $net]]
    if {[llength $shapes]} { incr routed }
    foreach shape $shapes {
        lassign $shape layer x0 y0
        if {$layer eq "met5"} {
            lappend offenders [format "%s at (%.1f, %.1f)" $name [um $x0] [um $y0]]
            break
        }
    }
}

verdict [expr {$routed > 0}] "$routed signal and leaf clock nets carry routed wires"
verdict [expr {![llength $offenders]}] "[llength $offenders] of them reach met5, where [llength $trunks] trunk nets may[listed $offenders 5]"
list_faults met5 $offenders

finish_check "MET5 CHECK"
