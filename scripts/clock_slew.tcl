# ----------------------------------------------------------------------------
# clock_slew.tcl - slew at every clock tree pin, one corner and mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]

set role $::env(CHECK_ROLE)
set mode $::env(CHECK_MODE)
set clock_slew_limit 0.6

read_layout $::env(CHECK_DEF) $role
read_sdc [file join $repo_dir constraints $mode.sdc]
set_propagated_clock [all_clocks]
puts "note corner $corner_name($role), mode $mode, layout $::env(CHECK_DEF)"

read_check_parasitics $::env(CHECK_SPEF) $::env(CHECK_DEF) $role

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
set network [clock_network $block]
set counts [dict create]
set worst 0.0
set worst_pin ""
set over {}
set unknown {}
foreach entry [dict get $network pins] {
    lassign $entry name pin_role port
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend unknown $name
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        lappend unknown $name
        continue
    }
    dict incr counts $pin_role
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $clock_slew_limit} { lappend over [list $name $slew] }
}

set over [lsort -real -decreasing -index 1 $over]
puts "note clock pins by role: $counts"
verdict [expr {[dict exists $counts register] && [dict get $counts register] > 0}] \
    "[expr {[dict exists $counts register] ? [dict get $counts register] : 0}] register clock pins found on the trees of [clock_ports $block]"
verdict [expr {![llength $unknown]}] "[llength $unknown] clock pins without a timed slew[listed $unknown]"
verdict [expr {![llength $over]}] [format "%d clock pins over %.2f ns in %s %s, worst %.3f ns at %s" \
    [llength $over] $clock_slew_limit $corner_name($role) $mode $worst $worst_pin]
foreach item [lrange $over 0 9] {
    puts [format "over %.3f ns at %s" [lindex $item 1] [lindex $item 0]]
}

finish_check "CLOCK SLEW CHECK $corner_name($role) $mode"
