# ----------------------------------------------------------------------------
# power_sources.tcl - supply feed points of sign-off from the power grid
# ----------------------------------------------------------------------------
# SOURCES_DEF names the DEF with the power grid, SOURCES_TOML the sign-off
# configuration whose [power] table is written again.

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob -directory [file join [file dirname [file dirname $::env(SOURCES_DEF)]] kit] *.lef] {
    read_lef $lef
}
read_def $::env(SOURCES_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Strap ends at the west and east edges
# ----------------------------------------------------------------------------
# The supply is fed at each met5 strap end on the die's edge, 1 um inside it.
set inset [expr {round(1.0 * $dbu)}]
foreach net {VPWR VGND} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} { lappend points [list [expr {[$die xMin] + $inset}] $y] }
            if {[$box xMax] >= [$die xMax]} { lappend points [list [expr {[$die xMax] - $inset}] $y] }
        }
    }
    set points [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]]
    if {![llength $points]} { error "power_sources: no met5 strap of $net reaches the west or east edge" }
    set entries [lmap point $points {
        lassign $point x y
        format {["met5", %.2f, %.2f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }]
    set lines {}
    for {set i 0} {$i < [llength $entries]} {incr i 3} {
        lappend lines "    [join [lrange $entries $i [expr {$i + 2}]] {, }],"
    }
    set table($net) "sources.$net = \[\n[join $lines \n]\n\]"
    puts "power_sources: $net fed at [llength $points] strap ends"
}

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
set channel [open $::env(SOURCES_TOML) r]
set text [read $channel]
close $channel
set start [string first "\[power\]\n" $text]
set end   [string first "\n\n#" $text $start]
if {$start < 0 || $end < 0} { error "power_sources: no \[power\] table in $::env(SOURCES_TOML)" }
set text [string replace $text $start $end "\[power\]\n$table(VPWR)\n$table(VGND)\n"]
set channel [open $::env(SOURCES_TOML) w]
puts -nonewline $channel $text
close $channel
