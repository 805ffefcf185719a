# ----------------------------------------------------------------------------
# route_verdict.tcl - routed stage against the open items
# ----------------------------------------------------------------------------
# tclsh scripts/route_verdict.tcl STAGE_DIR PENDING LIMITS

lassign $argv stage_dir pending_file limits_file
set level fgs_tracker
set failures 0

proc verdict {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

proc read_file {path} {
    if {![file isfile $path]} { error "route verdict: no file at $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Open items and corners
# ----------------------------------------------------------------------------
# A row covers an item when its key matches the item's key, or names the
# item's whole check.
set rows {}
foreach line [split [read_file $pending_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend rows [lindex [split [string trim $line]] 0]
}

proc pending_row {item} {
    foreach key $::rows {
        if {[string match $key $item] || [string match "$key:*" $item]} { return $key }
    }
    return ""
}

set corners [regexp -all -inline {name\s*=\s*"([^"]+)"\s*\nrole\s*=\s*"([a-z]+)"} [read_file $limits_file]]
foreach {- name role} $corners { set corner($role) $name }
foreach role {slow fast} {
    if {![info exists corner($role)]} { error "route verdict: no $role corner in $limits_file" }
}

# ----------------------------------------------------------------------------
# Router violations and antennas
# ----------------------------------------------------------------------------
set violations [dict create]
set layer ""
foreach line [split [read_file [file join $stage_dir check_drc.rpt]] "\n"] {
    if {[regexp {^violation type:\s*(.+)$} $line -> type]} {
        set type [string map {" " _} [string trim $type]]
        continue
    }
    if {[regexp {on Layer\s+(\S+)} $line -> layer]} { dict incr violations "$type/$layer" }
}
dict for {rule count} $violations {
    set item "$level:routing:rules/$rule"
    set key [pending_row $item]
    verdict [expr {$key ne ""}] "$count router violations $rule[expr {$key ne "" ? ", open as $key" : ""}]"
}
if {![dict size $violations]} { verdict 1 "no router violations" }

set summary [read_file [file join $stage_dir summary.txt]]
if {![regexp {antenna\s+(\d+)} $summary -> antennas]} { error "route verdict: no antenna count in summary.txt" }
set key [pending_row "$level:antenna"]
verdict [expr {$antennas == 0 || $key ne ""}] "$antennas antenna violations[expr {$antennas && $key ne "" ? ", open as $key" : ""}]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set scenes 0
foreach line [split [read_file [file join $stage_dir timing.txt]] "\n"] {
    if {![regexp {^(\w+)_(slow|fast)\s+(setup|hold)\s+wns\s+(-?[0-9.]+)\s+tns\s+(-?[0-9.]+)\s+failing\s+(\d+)} \
              $line -> mode role check wns tns failing]} continue
    incr scenes
    set item "$level:slack:$check/$mode/$corner($role)"
    if {$wns >= 0} {
        verdict 1 "$check/$mode/$corner($role) slack $wns ns"
        continue
    }
    set key [pending_row $item]
    verdict [expr {$key ne ""}] [format "%s/%s/%s slack %s ns, %d endpoints%s" $check $mode $corner($role) \
        $wns $failing [expr {$key ne "" ? ", open as $key" : ""}]]
}
verdict [expr {$scenes > 0}] "$scenes scenes read from timing.txt"

if {$failures} {
    puts "ROUTE VERDICT FAILED: $failures"
    exit 1
}
puts "ROUTE VERDICT PASSED"
