# ----------------------------------------------------------------------------
# edit.tcl - moved clock pin and a dropped model port
# ----------------------------------------------------------------------------
# tclsh edit.tcl FOLDER changes the copied views in FOLDER. The view check
# must fail on both: pix_clk moves from the west edge to the middle of the
# north edge in the abstract, and res_valid leaves the slow timing model.

set folder [lindex $argv 0]

proc rewrite {path script} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set text [apply [list text $script] $text]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
rewrite [file join $folder fgs_tracker.lef] {
    regexp {SIZE (\S+) BY (\S+)} $text -> width height
    set start [string first "  PIN pix_clk\n" $text]
    if {$start < 0} { error "edit: no pix_clk pin in the abstract" }
    set end [string first "  END pix_clk\n" $text $start]
    set pin [string range $text $start $end]
    set middle [expr {$width / 2.0}]
    regsub {RECT\s+\S+\s+\S+\s+\S+\s+\S+} $pin \
        [format "RECT  %.3f %.3f %.3f %.3f" $middle [expr {$height - 0.8}] [expr {$middle + 0.3}] $height] pin
    string replace $text $start $end $pin
}

# ----------------------------------------------------------------------------
# Slow timing model
# ----------------------------------------------------------------------------
rewrite [file join $folder fgs_tracker_ss_100C_1v60.lib] {
    set start [string first {pin("res_valid")} $text]
    if {$start < 0} { error "edit: no res_valid pin in the slow model" }
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        set character [string index $text $index]
        if {$character eq "\{"} { incr depth }
        if {$character eq "\}"} { incr depth -1 }
        if {$depth == 0} break
    }
    string replace $text $start $index ""
}
