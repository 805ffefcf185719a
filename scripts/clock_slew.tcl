# ----------------------------------------------------------------------------
# clock_slew.tcl - slew at every clock tree pin, one corner and mode
# ----------------------------------------------------------------------------
# CHECK_DEF names the layout, CHECK_ROLE the corner role (slow, typical,
# fast), CHECK_MODE the mode (func, shift) and CHECK_SPEF the parasitics.

source [file join [file dirname [info script]] clock_tree.tcl]

set role $::env(CHECK_ROLE)
set mode $::env(CHECK_MODE)
set clock_slew_limit 0.6

read_layout $::env(CHECK_DEF) $role
read_sdc [file join $repo_dir constraints $mode.sdc]
set_propagated_clock [all_clocks]
puts "note corner $corner_name($role), mode $mode, layout $::env(CHECK_DEF)"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# CHECK_SPEF is read where it is newer than the layout. Else the routed
# wires are extracted with the platform's rules into that file, which the
# later sessions then read. A layout without wires gets an estimate from the
# placement, which the report states.
set spef $::env(CHECK_SPEF)
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[file isfile $spef] && [file mtime $spef] >= [file mtime $::env(CHECK_DEF)]} {
    read_spef $spef
    puts "note parasitics read from $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
    puts "note parasitics extracted with the platform's rules into $spef"
} else {
    set_kit_rc
    estimate_parasitics -placement
    puts "note parasitics estimated from the placement, as the layout has no routed wires"
}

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
