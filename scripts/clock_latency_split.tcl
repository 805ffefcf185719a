# ----------------------------------------------------------------------------
# clock_latency_split.tcl - core_clk insertion delay split by path
# ----------------------------------------------------------------------------
# LATENCY_DEF names the layout. LATENCY_PARASITICS is spef (LATENCY_SPEF
# alone), estimate (placement estimate) or trunks (the estimate, then
# LATENCY_SPEF over the nets that it holds). LATENCY_MOVED may name a file
# of tree cells, one a line, whose pins are compared with the rest.

source [file join [file dirname [info script]] clock_tree.tcl]

set def        $::env(LATENCY_DEF)
set parasitics [expr {[info exists ::env(LATENCY_PARASITICS)] ? $::env(LATENCY_PARASITICS) : "spef"}]
set spef       [expr {[info exists ::env(LATENCY_SPEF)] ? $::env(LATENCY_SPEF) : ""}]
set moved_file [expr {[info exists ::env(LATENCY_MOVED)] ? $::env(LATENCY_MOVED) : ""}]
set path_count 20

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set missing {}
if {$parasitics ni {spef estimate trunks}} { lappend missing "parasitics source '$parasitics'" }
if {![file isfile $def]} { lappend missing $def }
if {$parasitics in {spef trunks} && ![file isfile $spef]} { lappend missing "SPEF '$spef'" }
if {$moved_file ne "" && ![file isfile $moved_file]} { lappend missing $moved_file }
require_inputs "CLOCK LATENCY SPLIT" $missing

read_func_layout $def
puts "note layout $def, parasitics $parasitics [expr {$spef ne "" ? $spef : ""}]"

set network [clock_network $block]
set trunks  [clock_trunk_nets {core_clk pix_clk}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The estimate's wire length of a net is its wire capacitance over the
# kit's capacitance per um of the clock wire layer.
proc kit_clock_wire {} {
    set channel [open [file join $::platform_dir setRC.tcl] r]
    set text [read $channel]
    close $channel
    regexp -line {set_wire_rc\s+-clock\s+-layer\s+(\S+)} $text - layer
    regexp -line "set_layer_rc\\s+-layer\\s+$layer\\s+-capacitance\\s+(\\S+)\\s+-resistance\\s+(\\S+)" $text - cap res
    list $layer [expr {$cap * 1e3}] [expr {$res * 1e3}]
}

set estimate_length [dict create]
if {$parasitics in {estimate trunks}} {
    set_kit_rc
    estimate_parasitics -placement
    lassign [kit_clock_wire] clock_layer clock_cap clock_res
    puts [format "note estimate clock wire on %s: %.4f fF/um, %.4f ohm/um" $clock_layer $clock_cap $clock_res]
    foreach net $trunks {
        set wire_cap [[get_nets [$net getName]] wire_capacitance [sta::cmd_scene] max]
        dict set estimate_length [$net getName] [expr {$wire_cap * 1e15 / $clock_cap}]
    }
}
if {$parasitics in {spef trunks}} {
    read_spef $spef
}

# The arrival property crashes the timer before its graph exists, so a
# slack report builds the graph first.
report_worst_slack -max

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------
# A path is a list of {pin role cell} from the port to the clock pin, role
# one of port, in, out and sink. Each net's part is kept, since the paths
# share their upper levels.
proc clock_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { lappend inputs $iterm }
    }
    lindex $inputs 0
}

proc upstream {net} {
    set name [$net getName]
    if {[info exists ::upstream_part($name)]} { return $::upstream_part($name) }
    set part {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set part [list [list [$bterm getName] port ""]] }
    }
    if {![llength $part]} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst  [$iterm getInst]
            set input [clock_input $inst]
            set part [upstream [$input getNet]]
            lappend part [list [$input getName] in [$inst getName]] [list [$iterm getName] out [$inst getName]]
        }
    }
    set ::upstream_part($name) $part
}

proc clock_path {pin} {
    set iterm [$::block findITerm $pin]
    concat [upstream [$iterm getNet]] [list [list $pin sink [[$iterm getInst] getName]]]
}

proc is_inverting {cell} {
    string match *inv* [[[$::block findInst $cell] getMaster] getName]
}

# Edges from the clock pin's rising edge back to the port
proc path_edges {path} {
    set edge rise
    set edges {}
    for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
        lassign [lindex $path $i] pin role cell
        set edges [linsert $edges 0 $edge]
        if {$role eq "out" && [is_inverting $cell]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
    }
    return $edges
}

proc late_arrival {pin edge} {
    set object [sta::find_pin $pin]
    if {$object in {"" NULL}} { return "" }
    set value [get_property $object arrival_max_$edge]
    expr {[string is double -strict $value] ? $value : ""}
}

proc path_arrivals {path} {
    lmap entry $path edge [path_edges $path] { late_arrival [lindex $entry 0] $edge }
}

# {cell wire cells} of a path from its arrivals, the port's own arrival
# counted with the cells
proc path_split {path arrivals} {
    set cell [lindex $arrivals 0]
    set wire 0.0
    set cells 0
    for {set i 1} {$i < [llength $path]} {incr i} {
        set delay [expr {[lindex $arrivals $i] - [lindex $arrivals $i-1]}]
        if {[lindex $path $i 1] eq "out"} {
            set cell [expr {$cell + $delay}]
            incr cells
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    list $cell $wire $cells
}

proc net_capacitance {pin} {
    set net [[$::block findITerm $pin] getNet]
    expr {[[get_nets [$net getName]] capacitance [sta::cmd_scene] max] * 1e12}
}

# Largest total capacitance (pF) of a net on the path, and that net
proc largest_net {path} {
    set largest 0.0
    set name ""
    foreach entry $path {
        lassign $entry pin role
        if {$role ne "out"} continue
        set cap [net_capacitance $pin]
        if {$cap > $largest} {
            set largest $cap
            set name [[[$::block findITerm $pin] getNet] getName]
        }
    }
    list $largest $name
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
set sinks {}
set roles [dict create]
foreach entry [dict get $network pins] {
    lassign $entry name role port
    if {$port ne "core_clk" || $role ni {register macro}} continue
    lappend sinks $name
    dict set roles $name $role
}

set arrivals {}
set unknown {}
foreach pin $sinks {
    set arrival [late_arrival $pin rise]
    if {$arrival eq ""} { lappend unknown $pin; continue }
    lappend arrivals [list $pin $arrival]
}
verdict [expr {[llength $arrivals] > 0 && ![llength $unknown]}] \
    "[llength $arrivals] core_clk clock pins timed, [llength $unknown] without an arrival[listed $unknown]"
if {![llength $arrivals] || [llength $unknown]} { finish_check "CLOCK LATENCY SPLIT" }
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] early_pin early
lassign [lindex $arrivals end] late_pin late

set paths [dict create]
set levels [dict create]
foreach entry $arrivals {
    set pin [lindex $entry 0]
    set path [clock_path $pin]
    dict set paths $pin $path
    dict set levels $pin [llength [lsearch -all -index 1 $path out]]
}

# Paths split with the long-life derates, then again with every derate at 1.0
set gate_pin u_clk_rst.u_axi_gate.gate_cell/CLK
set chosen [concat [lmap entry [lrange $arrivals end-[expr {$path_count - 1}] end] { lindex $entry 0 }] \
                   [lmap entry [lrange $arrivals 0 [expr {$path_count - 1}]] { lindex $entry 0 }]]
set derated [dict create]
foreach pin $chosen { dict set derated $pin [path_arrivals [dict get $paths $pin]] }
set gate_derated [late_arrival $gate_pin rise]

unset_timing_derate
set plain [dict create]
foreach pin $chosen { dict set plain $pin [path_arrivals [dict get $paths $pin]] }
set plain_arrivals {}
foreach entry $arrivals {
    lappend plain_arrivals [list [lindex $entry 0] [late_arrival [lindex $entry 0] rise]]
}
set plain_arrivals [lsort -real -index 1 $plain_arrivals]
set gate_plain [late_arrival $gate_pin rise]

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
puts ""
puts "== insertion and skew, late arrivals at ss_100C_1v60"
puts [format "insertion %.3f ns at %s" $late $late_pin]
puts [format "skew      %.3f ns, from %.3f ns at %s" [expr {$late - $early}] $early $early_pin]
puts [format "pins      %d (%d registers, %d macro pins)" [llength $arrivals] \
    [llength [lsearch -all [dict values $roles] register]] [llength [lsearch -all [dict values $roles] macro]]]
lassign [lindex $plain_arrivals 0] plain_early_pin plain_early
lassign [lindex $plain_arrivals end] plain_late_pin plain_late
puts [format "without derates: insertion %.3f ns at %s, skew %.3f ns from %s" \
    $plain_late $plain_late_pin [expr {$plain_late - $plain_early}] $plain_early_pin]
puts [format "derate share: insertion %.3f ns, skew %.3f ns" \
    [expr {$late - $plain_late}] [expr {($late - $early) - ($plain_late - $plain_early)}]]

# ----------------------------------------------------------------------------
# Latest and earliest paths
# ----------------------------------------------------------------------------
# Derate columns are the derated delay less the same delay at 1.0.
proc path_table {title pins} {
    puts ""
    puts "== $title"
    puts [format "%-52s %7s %7s %7s %7s %7s %5s %7s  %s" pin arrival cell wire dcell dwire cells max_pF net]
    foreach pin $pins {
        set path [dict get $::paths $pin]
        lassign [path_split $path [dict get $::derated $pin]] cell wire cells
        lassign [path_split $path [dict get $::plain $pin]] plain_cell plain_wire
        lassign [largest_net $path] cap net
        puts [format "%-52s %7.3f %7.3f %7.3f %7.3f %7.3f %5d %7.3f  %s" $pin [lindex [dict get $::derated $pin] end] \
            $cell $wire [expr {$cell - $plain_cell}] [expr {$wire - $plain_wire}] $cells $cap $net]
    }
}
path_table "latest $path_count" [lreverse [lrange $chosen 0 [expr {$path_count - 1}]]]
path_table "earliest $path_count" [lrange $chosen $path_count end]

# ----------------------------------------------------------------------------
# Latest path by level
# ----------------------------------------------------------------------------
puts ""
puts "== latest path by level, $late_pin"
puts [format "%-5s %-34s %-26s %7s %7s %7s %7s %7s %7s" level cell master arrival cell wire dcell dwire net_pF]
set path [dict get $paths $late_pin]
set with [dict get $derated $late_pin]
set without [dict get $plain $late_pin]
set level 0
set total_cell_share 0.0
set total_wire_share 0.0
puts [format "%-5s %-34s %-26s %7.3f" port [lindex $path 0 0] "" [lindex $with 0]]
for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path $i] pin role cell
    if {$role ne "out"} continue
    incr level
    set cell_delay [expr {[lindex $with $i] - [lindex $with $i-1]}]
    set cell_share [expr {$cell_delay - ([lindex $without $i] - [lindex $without $i-1])}]
    set wire_delay [expr {[lindex $with $i+1] - [lindex $with $i]}]
    set wire_share [expr {$wire_delay - ([lindex $without $i+1] - [lindex $without $i])}]
    # The first wire runs from the port to the first cell.
    if {$level == 1} {
        set wire_delay [expr {$wire_delay + [lindex $with 1] - [lindex $with 0]}]
        set wire_share [expr {$wire_share + ([lindex $with 1] - [lindex $with 0]) - ([lindex $without 1] - [lindex $without 0])}]
    }
    set total_cell_share [expr {$total_cell_share + $cell_share}]
    set total_wire_share [expr {$total_wire_share + $wire_share}]
    puts [format "%-5d %-34s %-26s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $level $cell \
        [string map {sky130_fd_sc_hd__ ""} [[[$block findInst $cell] getMaster] getName]] [lindex $with $i] \
        $cell_delay $wire_delay $cell_share $wire_share [net_capacitance $pin]]
}
puts [format "derate share on the latest path: cells %.3f ns, nets %.3f ns, total %.3f ns of %.3f" \
    $total_cell_share $total_wire_share [expr {$total_cell_share + $total_wire_share}] [lindex $with end]]

# ----------------------------------------------------------------------------
# Tree depth
# ----------------------------------------------------------------------------
puts ""
puts "== depth, cells between the port and the clock pin"
set depth_counts [dict create]
dict for {pin count} $levels { dict incr depth_counts $count }
foreach count [lsort -integer [dict keys $depth_counts]] {
    set at [lmap entry $arrivals { expr {[dict get $levels [lindex $entry 0]] == $count ? [lindex $entry 1] : [continue]} }]
    puts [format "depth %2d  %5d pins  arrival %.3f to %.3f ns, mean %.3f" $count [dict get $depth_counts $count] \
        [tcl::mathfunc::min {*}$at] [tcl::mathfunc::max {*}$at] [mean $at]]
}
set late_levels [dict get $levels $late_pin]
puts [format "levels %d to %d, latest path %d levels, %.3f ns a level" \
    [tcl::mathfunc::min {*}[dict values $levels]] [tcl::mathfunc::max {*}[dict values $levels]] \
    $late_levels [expr {$late / $late_levels}]]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
set register_arrivals {}
set macro_arrivals {}
foreach entry $arrivals {
    if {[dict get $roles [lindex $entry 0]] eq "register"} { lappend register_arrivals [lindex $entry 1] } else { lappend macro_arrivals $entry }
}
set register_mean [mean $register_arrivals]
puts ""
puts [format "== SRAM clock pins against the register mean %.3f ns (registers %.3f to %.3f)" $register_mean \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
foreach entry [lsort -index 0 $macro_arrivals] {
    lassign $entry pin arrival
    puts [format "%-42s %7.3f %+7.3f  %2d levels" $pin $arrival [expr {$arrival - $register_mean}] [dict get $levels $pin]]
}
set sram_values [lmap entry $macro_arrivals { lindex $entry 1 }]
puts [format "SRAM pins %d, %.3f to %.3f ns, mean %.3f, %+.3f against the registers" [llength $sram_values] \
    [tcl::mathfunc::min {*}$sram_values] [tcl::mathfunc::max {*}$sram_values] [mean $sram_values] \
    [expr {[mean $sram_values] - $register_mean}]]

# ----------------------------------------------------------------------------
# Gated AXI branch
# ----------------------------------------------------------------------------
# Rank is the share of all clock pins that arrive earlier.
proc rank {value} {
    set earlier 0
    foreach entry $::arrivals { if {[lindex $entry 1] < $value} { incr earlier } }
    expr {100.0 * $earlier / [llength $::arrivals]}
}

set gate_cell [lindex [split $gate_pin /] 0]
set gated {}
foreach entry $arrivals {
    if {[lsearch -exact -index 2 [dict get $paths [lindex $entry 0]] $gate_cell] >= 0} { lappend gated [lindex $entry 1] }
}
puts ""
puts "== gated AXI branch"
if {$gate_derated eq "" || ![llength $gated]} {
    verdict 0 "no arrival at $gate_pin or no register behind it"
} else {
    set gated_min [tcl::mathfunc::min {*}$gated]
    set gated_max [tcl::mathfunc::max {*}$gated]
    puts [format "gate %s at %.3f ns (%.3f without derates)" $gate_pin $gate_derated $gate_plain]
    puts [format "registers below %d, %.3f to %.3f ns, mean %.3f, tree below the gate %.3f to %.3f ns" [llength $gated] \
        $gated_min $gated_max [mean $gated] [expr {$gated_min - $gate_derated}] [expr {$gated_max - $gate_derated}]]
    puts [format "in the spread from %.1f%% to %.1f%% of all clock pins" [rank $gated_min] [rank $gated_max]]
}

# ----------------------------------------------------------------------------
# Moved tree cells
# ----------------------------------------------------------------------------
if {$moved_file ne ""} {
    set channel [open $moved_file r]
    set moved [lsearch -all -inline -not [split [read $channel] "\n"] ""]
    close $channel
    set below {}
    set rest {}
    foreach entry $arrivals {
        set found 0
        foreach cell [lsearch -all -inline -index 1 [dict get $paths [lindex $entry 0]] out] {
            if {[lindex $cell 2] in $moved} { set found 1; break }
        }
        if {$found} { lappend below [lindex $entry 1] } else { lappend rest [lindex $entry 1] }
    }
    set on_latest [llength [lmap entry [dict get $paths $late_pin] { expr {[lindex $entry 1] eq "out" && [lindex $entry 2] in $moved ? 1 : [continue]} }]]
    puts ""
    puts "== pins below the [llength $moved] cells of $moved_file"
    puts [format "below %5d pins, %.3f to %.3f ns, mean %.3f" [llength $below] \
        [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below] [mean $below]]
    puts [format "rest  %5d pins, %.3f to %.3f ns, mean %.3f" [llength $rest] \
        [tcl::mathfunc::min {*}$rest] [tcl::mathfunc::max {*}$rest] [mean $rest]]
    puts "moved cells on the latest path: $on_latest"
}

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------
# Lengths are centre lines in um, by layer, with double-rule pieces (at
# least twice the layer's default width) apart.
proc trunk_wire {net} {
    set figures [dict create met4_double 0.0 met5_double 0.0 other 0.0 routed 0.0 vias 0]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $figures }
    $::wire_paths begin $wire
    while {[$::wire_paths getNextPath $::wire_path]} {
        while {[$::wire_paths getNextShape $::wire_piece]} {
            set shape [$::wire_piece cget -shape]
            if {[$shape isVia]} {
                dict incr figures vias
                continue
            }
            set layer [$shape getTechLayer]
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            set width [expr {min($dx, $dy)}]
            set length [expr {(max($dx, $dy) - $width) / double($::dbu)}]
            set class other
            if {[$layer getName] in {met4 met5} && $width >= 1.9 * [$layer getWidth]} { set class [$layer getName]_double }
            dict set figures $class [expr {[dict get $figures $class] + $length}]
            dict set figures routed [expr {[dict get $figures routed] + $length}]
        }
    }
    return $figures
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

set routed_trunks 0
foreach net $trunks { if {[$net getWire] ne "NULL"} { incr routed_trunks } }
set latest_nets [lmap entry [dict get $paths $late_pin] { expr {[lindex $entry 1] eq "out" ? [[[$block findITerm [lindex $entry 0]] getNet] getName] : [continue]} }]
set wires [dict create]
puts ""
puts "== trunk wires, [llength $trunks] trunk nets of core_clk and pix_clk, $routed_trunks with wires"
puts [format "%-34s %9s %9s %9s %9s %9s %9s %5s" net routed met4_2w met5_2w other hpwl estimate vias]
set sums [dict create routed 0.0 hpwl 0.0 estimate 0.0]
set worst_excess {0 ""}
set worst_ratio {0 ""}
foreach net $trunks {
    set name [$net getName]
    set figures [trunk_wire $net]
    set hpwl [half_perimeter $net]
    set estimate [expr {[dict exists $estimate_length $name] ? [dict get $estimate_length $name] : -1}]
    dict set wires $name [dict merge $figures [dict create hpwl $hpwl estimate $estimate]]
    set routed [dict get $figures routed]
    dict set sums routed [expr {[dict get $sums routed] + $routed}]
    dict set sums hpwl [expr {[dict get $sums hpwl] + $hpwl}]
    dict set sums estimate [expr {[dict get $sums estimate] + max($estimate, 0)}]
    set reference [expr {$estimate >= 0 ? $estimate : $hpwl}]
    if {$routed > 0 && $routed - $reference > [lindex $worst_excess 0]} { set worst_excess [list [expr {$routed - $reference}] $name] }
    if {$routed > 0 && $reference > 50 && $routed / $reference > [lindex $worst_ratio 0]} { set worst_ratio [list [expr {$routed / $reference}] $name] }
    puts [format "wire %-29s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %5d" $name $routed [dict get $figures met4_double] \
        [dict get $figures met5_double] [dict get $figures other] $hpwl $estimate [dict get $figures vias]]
}
puts [format "sum: routed %.0f um, half perimeter %.0f um, estimate %.0f um" \
    [dict get $sums routed] [dict get $sums hpwl] [dict get $sums estimate]]
if {$routed_trunks} {
    puts [format "worst excess %.0f um on %s, worst ratio %.2f on %s (nets over 50 um), against the %s" \
        {*}$worst_excess {*}$worst_ratio [expr {$parasitics eq "trunks" ? "estimate" : "half perimeter"}]]
}
puts "latest path nets:"
foreach name $latest_nets {
    if {![dict exists $wires $name]} { puts "  $name leaf"; continue }
    set figures [dict get $wires $name]
    puts [format "  %-32s routed %8.1f  hpwl %8.1f  estimate %8.1f" $name \
        [dict get $figures routed] [dict get $figures hpwl] [dict get $figures estimate]]
}

# ----------------------------------------------------------------------------
# Trunk RC from the SPEF
# ----------------------------------------------------------------------------
# Each trunk net's total capacitance (ground and coupling) and the sum of
# its resistors are fitted by least squares to its lengths of double-rule
# met4 and met5 and its number of vias. The via term also takes the short
# pin joins below met4, which are a few um a net.
proc spef_totals {path names} {
    set wanted [dict create]
    foreach name $names { dict set wanted $name 1 }
    set ids [dict create]
    set totals [dict create]
    set channel [open $path r]
    set section ""
    set current ""
    while {[gets $channel line] >= 0} {
        if {$line eq "*NAME_MAP"} { set section map; continue }
        if {$section eq "map"} {
            if {[regexp {^\*(\d+) (\S+)$} $line - id name]} {
                if {[dict exists $wanted $name]} { dict set ids $id $name }
                continue
            }
            if {$line ne ""} { set section "" }
        }
        if {[regexp {^\*D_NET \*(\d+) (\S+)} $line - id cap]} {
            set current [expr {[dict exists $ids $id] ? [dict get $ids $id] : ""}]
            if {$current ne ""} { dict set totals $current [list $cap 0.0] }
            set section ""
            continue
        }
        if {$current eq ""} continue
        if {$line eq "*RES"} { set section res; continue }
        if {$line eq "*END"} { set current ""; set section ""; continue }
        if {$section eq "res" && [regexp {^\d+ \S+ \S+ (\S+)} $line - ohms]} {
            lassign [dict get $totals $current] cap sum
            dict set totals $current [list $cap [expr {$sum + $ohms}]]
        }
    }
    close $channel
    return $totals
}

# Least squares by the normal equations, rows {x1 x2 x3 y}
proc fit {rows} {
    set count [expr {[llength [lindex $rows 0]] - 1}]
    for {set i 0} {$i < $count} {incr i} {
        for {set j 0} {$j <= $count} {incr j} { set a($i,$j) 0.0 }
    }
    foreach row $rows {
        for {set i 0} {$i < $count} {incr i} {
            for {set j 0} {$j <= $count} {incr j} {
                set a($i,$j) [expr {$a($i,$j) + [lindex $row $i] * [lindex $row $j]}]
            }
        }
    }
    for {set k 0} {$k < $count} {incr k} {
        for {set i [expr {$k + 1}]} {$i < $count} {incr i} {
            set factor [expr {$a($i,$k) / $a($k,$k)}]
            for {set j $k} {$j <= $count} {incr j} { set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}] }
        }
    }
    set result {}
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set value $a($i,$count)
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} { set value [expr {$value - $a($i,$j) * [lindex $result [expr {$j - $i - 1}]]}] }
        set result [linsert $result 0 [expr {$value / $a($i,$i)}]]
    }
    return $result
}

if {$parasitics in {spef trunks} && $routed_trunks} {
    set totals [spef_totals $spef [dict keys $wires]]
    set cap_rows {}
    set res_rows {}
    foreach {name figures} $wires {
        if {![dict exists $totals $name] || [dict get $figures routed] <= 0} continue
        lassign [dict get $totals $name] cap ohms
        set terms [list [dict get $figures met4_double] [dict get $figures met5_double] [dict get $figures vias]]
        lappend cap_rows [concat $terms [expr {$cap * 1e3}]]
        lappend res_rows [concat $terms $ohms]
    }
    lassign [fit $cap_rows] cap4 cap5 cap_via
    lassign [fit $res_rows] res4 res5 res_via
    set cap_error {}
    set res_error {}
    foreach cap_row $cap_rows res_row $res_rows {
        lassign $cap_row l4 l5 vias measured
        lappend cap_error [expr {($measured - $cap4 * $l4 - $cap5 * $l5 - $cap_via * $vias) ** 2}]
        lappend res_error [expr {([lindex $res_row 3] - $res4 * $l4 - $res5 * $l5 - $res_via * $vias) ** 2}]
    }
    puts ""
    puts "== trunk RC from $spef, [llength $cap_rows] nets"
    puts [format "met4 double rule   %.4f fF/um  %.4f ohm/um" $cap4 $res4]
    puts [format "met5 double rule   %.4f fF/um  %.4f ohm/um" $cap5 $res5]
    puts [format "each via           %.4f fF     %.4f ohm" $cap_via $res_via]
    puts [format "fit: rms error %.1f fF and %.1f ohm a net, mean net %.1f fF and %.1f ohm" \
        [expr {sqrt([mean $cap_error])}] [expr {sqrt([mean $res_error])}] \
        [mean [lmap row $cap_rows { lindex $row 3 }]] [mean [lmap row $res_rows { lindex $row 3 }]]]
}

puts ""
finish_check "CLOCK LATENCY SPLIT"
