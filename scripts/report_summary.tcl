# ----------------------------------------------------------------------------
# report_summary.tcl - summary table of the timing reports
# ----------------------------------------------------------------------------
# tclsh scripts/report_summary.tcl REPORTS_DIR LAYOUT SPEF_DIR SESSION...

lassign $argv reports_dir layout spef_dir
set sessions [lrange $argv 3 end]
if {![llength $sessions]} { error "report summary: no sessions named" }

# ----------------------------------------------------------------------------
# Rows of every session
# ----------------------------------------------------------------------------
set rows {}
foreach session $sessions {
    set path [file join $reports_dir $session rows.tsv]
    if {![file isfile $path]} { error "report summary: no rows at $path" }
    set channel [open $path r]
    foreach line [split [string trim [read $channel]] "\n"] {
        lappend rows [split $line "\t"]
    }
    close $channel
}

# A slack on a path that touches an SRAM carries the estimate mark. The
# others keep a blank in its place, so that the digits stay in column.
proc slack_text {slack sram} {
    if {$sram} { return "$slack*" }
    return "$slack "
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
set groups [dict create]
set ports  [dict create]
set clocks {}
set checks {}
set sram_ports [dict create]
foreach row $rows {
    set row [lassign $row mode corner kind]
    switch -- $kind {
        group {
            lassign $row name check slack sram
            dict set groups [list $mode $corner $name] $check [slack_text $slack $sram]
        }
        port {
            lassign $row name check slack sram endpoint count
            dict set ports [list $mode $corner $name] count $count
            dict set ports [list $mode $corner $name] $check [slack_text $slack $sram]
        }
        clock {
            lappend clocks [concat $mode $corner [lrange $row 1 end]]
        }
        electrical {
            lappend checks [concat $mode $corner $row]
        }
        sram_ports {
            dict set sram_ports "$mode $corner" [lindex $row 0]
        }
        default { error "report summary: unknown row kind '$kind'" }
    }
}

proc field {table key name} {
    if {![dict exists $table $key $name]} { return "- " }
    dict get $table $key $name
}

set output [open [file join $reports_dir summary.txt] w]
set rule [string repeat - 78]

proc line {args} {
    puts $::output [string trimright [join $args ""]]
}

line "End-of-life timing of fgs_tracker"
line
line "Layout      $layout"
line "Parasitics  $spef_dir"
line
line "Slacks, latencies and skews in ns. A slack marked * is on a path that"
line "touches an SRAM, and it is an estimate, because the SRAM's timing view is"
line "typical only. The SRAM paths row is the worst path from or to a macro."

line "\nWorst slack of each path group\n$rule"
line [format "%-6s %-13s %-14s %9s  %9s" Mode Corner Group Setup Hold]
foreach key [dict keys $groups] {
    lassign $key mode corner name
    line [format "%-6s %-13s %-14s %10s %10s" $mode $corner $name \
        [field $groups $key setup] [field $groups $key hold]]
}

line "\nPort budgets by interface\n$rule"
line [format "%-6s %-13s %-11s %6s %9s  %9s" Mode Corner Interface Ports Setup Hold]
foreach key [dict keys $ports] {
    lassign $key mode corner name
    line [format "%-6s %-13s %-11s %6s %10s %10s" $mode $corner $name \
        [dict get $ports $key count] [field $ports $key setup] [field $ports $key hold]]
}

set touching {}
dict for {session count} $sram_ports {
    if {$count} { lappend touching "$session ($count)" }
}
if {[llength $touching]} {
    line "\nPort paths that touch an SRAM, by session: [join $touching {, }]"
} else {
    line "\nNo path from or to a port touches an SRAM in any session."
}

line "\nClocks\n$rule"
line "Latency runs from the earliest early to the latest late arrival at a"
line "core_clk register or macro clock pin, derates included. Skew is the largest"
line "between two registers joined by a path, clock gates included, with"
line "uncertainty and reconvergence credit. The axi_aclk columns give its rising"
line "edge at the port after the core_clk edge at the core_clk port."
line
line [format "%-6s %-13s %-19s %-19s %-19s" "" "" "core_clk latency" "core_clk skew" "axi_aclk at port"]
line [format "%-6s %-13s %9s %9s %9s %9s %9s %9s" Mode Corner early late setup hold early late]
foreach row $clocks {
    line [format "%-6s %-13s %9s %9s %9s %9s %9s %9s" {*}$row]
}

line "\nTransition, capacitance and fanout, worst pin\n$rule"
line [format "%-6s %-13s %-12s %8s %8s %8s %5s  %s" Mode Corner Check Value Limit Slack Fails Pin]
foreach row $checks {
    lassign $row mode corner kind pin limit value slack count
    line [format "%-6s %-13s %-12s %8s %8s %8s %5s  %s" $mode $corner $kind $value $limit $slack $count $pin]
}
close $output

set channel [open [file join $reports_dir summary.txt] r]
puts -nonewline [read $channel]
close $channel
