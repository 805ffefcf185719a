# ----------------------------------------------------------------------------
# check_floorplan.tcl - floorplan, pin, layer and scan targets
# ----------------------------------------------------------------------------
# CHECK_DEF names the placed DEF. CHECK_EDIT may name a Tcl file that changes
# the design before the checks, for the test cases.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join $flow_dir regions.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir query.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set failures 0
proc verdict {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}
proc um {value} { expr {$value / double($::dbu)} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
verdict [expr {$width * $height <= 7.0e6}] [format "die %.0f x %.0f um, %.3f mm2, at most 7" $width $height [expr {$width * $height / 1e6}]]
verdict [expr {$width / $height >= 1.4 && $width / $height <= 1.6}] [format "aspect %.2f, long side west-east, 1.4 to 1.6" [expr {$width / $height}]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cells 0.0
set placeable 0.0
dict for {name figures} [region_densities $block] {
    lassign $figures area rows channel
    set cells [expr {$cells + $area}]
    set placeable [expr {$placeable + $rows}]
    set density [expr {$rows > 0 ? 100.0 * $area / $rows : 0.0}]
    verdict [expr {$density <= 65.0}] [format "region %-7s density %5.1f%%, at most 65" $name $density]
}
# Repeaters in the channels are left out, as their area is not placeable.
set utilization [expr {100.0 * $cells / $placeable}]
verdict [expr {$utilization >= 50.0 && $utilization <= 65.0}] [format "utilization %.1f%% of %.0f um2 placeable, 50 to 65" $utilization $placeable]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set expected {
    dark_map east   flat_map east
    win_buf0 south  win_buf1 north  win_buf2 south  win_buf3 north
    psf_bank0 south psf_bank1 south psf_bank2 north psf_bank3 north
    psf_bank4 south psf_bank5 south psf_bank6 north psf_bank7 north
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 14}] "[llength $macros] macros, 14 planned"
foreach {name side} $expected {
    set found [lsearch -inline -regexp [lmap inst $macros { $inst getName }] "(^|\[./\])${name}\[./\]"]
    if {$found eq ""} { verdict 0 "$name is missing"; continue }
    set inst [$block findInst $found]
    lassign [macro_sides $inst] counts read
    verdict [expr {$read eq $side}] "$name [$inst getOrient] reads on its $read side, planned $side"
    set top [um [[$inst getBBox] yMax]]
    set offset [expr {fmod($top - 0.8, 6.9)}]
    set offset [expr {min($offset, 6.9 - $offset)}]
    verdict [expr {$offset < 0.05}] [format "%s top edge %.2f um is 0.8 um above a 6.9 um line" $name $top]
}

# Keep-outs: no cell within 40 um of a side with more than ten pins, or 20 um
# of another side; the read edge has its flop strip instead.
foreach inst $macros {
    set outline [$inst getBBox]
    lassign [macro_sides $inst] counts read
    set intruders 0
    foreach side {west east south north} {
        if {$side eq $read} continue
        set margin [expr {round(([dict get $counts $side] > 10 ? 40.0 : 20.0) * $dbu) - 1}]
        switch $side {
            west  { set zone [list [expr {[$outline xMin] - $margin}] [$outline yMin] [$outline xMin] [$outline yMax]] }
            east  { set zone [list [$outline xMax] [$outline yMin] [expr {[$outline xMax] + $margin}] [$outline yMax]] }
            south { set zone [list [$outline xMin] [expr {[$outline yMin] - $margin}] [$outline xMax] [$outline yMin]] }
            north { set zone [list [$outline xMin] [$outline yMax] [$outline xMax] [expr {[$outline yMax] + $margin}]] }
        }
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock]} continue
            set box [$cell getBBox]
            if {[box_overlap $zone [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] > 0} { incr intruders }
        }
    }
    verdict [expr {$intruders == 0}] "[$inst getName] keep-outs hold $intruders cells"
}

# Read flops within 50 um of each dout1 pin
set farthest 0.0
set unread 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set flops [register_loads [$iterm getNet]]
        if {![llength $flops]} { incr unread; continue }
        foreach flop $flops {
            set box [$flop getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [um [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]]
            set farthest [expr {max($farthest, $distance)}]
        }
    }
}
verdict [expr {$farthest <= 50.0}] [format "read flops at most %.1f um from their dout1 pins, 50 planned" $farthest]
verdict [expr {$unread == 0}] "$unread dout1 pins reach no flop"

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
set sides {
    pix_in_* west  pix_clk west  pix_rst_n west
    pix_out_* east
    s_axi_* north  res_* north  core_clk north  core_rst_n north  axi_aclk north
    scan_* south
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set side $edge; break }
    }
    if {$side eq ""} continue
    set box [$bterm getBBox]
    set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                  south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    if {[lindex [lsort -integer -stride 2 -index 1 $gaps] 0] ne $side} { lappend misplaced $name }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] eq "met5"} { lappend misplaced "$name on met5" }
        }
    }
}
verdict [expr {![llength $misplaced]}] "pins off their planned edge or on met5: [llength $misplaced] [lrange $misplaced 0 4]"

set on_met5 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} { incr on_met5; break }
    }
}
verdict [expr {$on_met5 == 0}] "$on_met5 signal nets with wires on met5"
verdict [expr {$signal_layers eq "met1-met4"}] "the flow routes signals on $signal_layers, met1-met4 planned"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain runs from scan_in[k] to scan_out[k] through scan data pins,
# buffers and lockup latches; every flop lies on exactly one chain.
proc next_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$cell getMaster] getName]
        if {[scan_is_flop $cell] && $pin eq "SCD"} {
            lappend found $cell
        } elseif {[string match *dlxtn* $master] && $pin eq "D"} {
            lappend found $cell
        } elseif {[is_repeater $cell]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_sinks [$output getNet]]
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_repeater [$iterm getInst]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
            }
        }
    }
    return 0
}

set flop_total 0
foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} { incr flop_total }
}
set visited 0
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
    set root [expr {$chain < 14 ? "core_clk" : "pix_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        set sinks [next_sinks $net]
        if {[llength $sinks] != 1} break
        set cell [lindex $sinks 0]
        if {[scan_is_flop $cell]} {
            incr length
            if {[lindex [scan_clock_of $cell] 0] ne $root} { lappend broken "chain $chain leaves $root at [$cell getName]" }
        }
        set net [[$cell findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
        lappend broken "chain $chain ends short of scan_out\[$chain\] after $length flops"
    }
    incr visited $length
}
verdict [expr {![llength $broken]}] "16 chains, 14 on core_clk and 2 on pix_clk: [llength $broken] faults [lrange $broken 0 2]"
verdict [expr {$visited == $flop_total}] "$visited of $flop_total scan flops on the chains"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
