# ----------------------------------------------------------------------------
# check_views.tcl - hand-off views held to each other
# ----------------------------------------------------------------------------
# tclsh check_views.tcl VIEW_DIR CORNER... reads the views of one build.

set design fgs_tracker
set view_dir [lindex $argv 0]
set corners [lrange $argv 1 end]
set modes {func shift}

# Planned edge and layer of every signal pin
set pin_plan {
    pix_in_*   west  met3
    pix_clk    west  met3
    pix_rst_n  west  met3
    pix_out_*  east  met3
    s_axi_*    north met2
    res_*      north met2
    core_clk   north met2
    core_rst_n north met2
    axi_aclk   north met2
    scan_*     south met2
}

set failures 0
proc verdict {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

proc finish {} {
    puts [expr {$::failures ? "VIEWS CHECK FAILED: $::failures" : "VIEWS CHECK PASSED"}]
    exit [expr {$::failures ? 1 : 0}]
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc listed {items} {
    expr {[llength $items] ? " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}])" : ""}
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
set files [list $design.gds $design.lef $design.v work/gds_pins.txt]
foreach corner $corners { lappend files ${design}_$corner.lib ${design}_$corner.spef }
foreach mode $modes { lappend files ${design}_$mode.sdc }
set absent {}
foreach file $files {
    set path [file join $view_dir $file]
    if {![file isfile $path] || [file size $path] == 0} { lappend absent $file }
}
verdict [expr {![llength $absent] && [llength $corners] == 3}] \
    "[llength $files] view files for [llength $corners] corners, [llength $absent] missing or empty[listed $absent]"
if {[llength $absent]} finish

# ----------------------------------------------------------------------------
# Netlist ports, the reference for every other view
# ----------------------------------------------------------------------------
# ports: bit name -> direction; ranges: bus name -> {msb lsb}
set channel [open [file join $view_dir $design.v] r]
set in_module 0
while {[gets $channel line] >= 0} {
    if {[regexp "^module $design\\M" $line]} { set in_module 1; continue }
    if {!$in_module} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name $direction
            continue
        }
        dict set ranges $name [list $msb $lsb]
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    } elseif {[regexp {^\s*(endmodule|[A-Za-z_]\w*\s+\S+\s*\()} $line] && ![regexp {^\s*(wire|module)\M} $line]} {
        break
    }
}
close $channel
if {![info exists ports]} {
    verdict 0 "no ports of module $design in the netlist"
    finish
}
set bus_count [expr {[info exists ranges] ? [dict size $ranges] : 0}]
puts "note netlist: [dict size $ports] port bits, $bus_count buses"

# Compares a view's port bits and directions with the netlist's
proc compare_ports {view found} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $::ports {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend turned "$name [dict get $found $name]"
        }
    }
    foreach name [dict keys $found] {
        if {![dict exists $::ports $name]} { lappend extra $name }
    }
    verdict [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
        "$view: [dict size $found] port bits, [llength $missing] missing[listed $missing],\
         [llength $extra] extra[listed $extra], [llength $turned] of another direction[listed $turned]"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
set size {}
set origin {0 0}
set obstructions {}
set section ""
foreach line [split [read_file [file join $view_dir $design.lef]] "\n"] {
    set line [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} { set size [list $width $height] }
    if {[regexp {^ORIGIN\s+(\S+)\s+(\S+)} $line -> x y]} { set origin [list $x $y] }
    if {[regexp {^PIN\s+(\S+)} $line -> pin]} { set section pin; set lef_use($pin) SIGNAL }
    if {[regexp {^OBS\M} $line]} { set section obs }
    if {$section eq "pin" && [regexp {^DIRECTION\s+(\w+)} $line -> direction]} { set lef_dir($pin) [string tolower $direction] }
    if {$section eq "pin" && [regexp {^USE\s+(\w+)} $line -> use]} { set lef_use($pin) $use }
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
    if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        lassign $origin dx dy
        set rect [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
        if {$section eq "pin"} { lappend lef_shapes($pin) [list $layer {*}$rect] }
        if {$section eq "obs"} { dict lappend obstructions $layer $rect }
    }
    if {[regexp {^END\s+(\S+)} $line -> name] && $section eq "pin" && $name eq $pin} { set section "" }
}
if {[llength $size] != 2} {
    verdict 0 "the abstract has no SIZE"
    finish
}
lassign $size width height

set lef_ports {}
foreach pin [array names lef_use] {
    if {$lef_use($pin) ni {POWER GROUND}} { dict set lef_ports $pin $lef_dir($pin) }
}
compare_ports "abstract" $lef_ports

# Sides and layers
set misplaced {}
dict for {pin direction} $lef_ports {
    set planned ""
    foreach {pattern side layer} $pin_plan {
        if {[string match $pattern $pin]} { set planned [list $side $layer]; break }
    }
    if {![info exists lef_shapes($pin)]} { lappend misplaced "$pin no shape"; continue }
    foreach shape $lef_shapes($pin) {
        lassign $shape layer x0 y0 x1 y1
        set gaps [list west $x0 east [expr {$width - $x1}] south $y0 north [expr {$height - $y1}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        if {[list $nearest $layer] ne $planned || [dict get $gaps $nearest] > 0.001} {
            lappend misplaced "$pin $nearest $layer (planned $planned)"
        }
    }
}
verdict [expr {![llength $misplaced]}] \
    "[dict size $lef_ports] signal pins on their planned edge and layer, [llength $misplaced] off[listed $misplaced]"

# Supplies: met5 straps, some of them across the whole outline
foreach {supply use} {VPWR POWER VGND GROUND} {
    set straps 0
    set across 0
    set other {}
    if {[info exists lef_shapes($supply)]} {
        foreach shape $lef_shapes($supply) {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne "met5"} { lappend other $layer; continue }
            incr straps
            if {$x0 <= 0.001 && $x1 >= $width - 0.001} { incr across }
        }
    }
    set used [expr {[info exists lef_use($supply)] ? $lef_use($supply) : "none"}]
    verdict [expr {$used eq $use && $across > 0 && ![llength $other]}] \
        "$supply use $used, $straps met5 straps, $across across the outline, [llength $other] on other layers"
}

# Obstructions: met1 to met4 whole, met5 over the trunks alone
foreach layer {met1 met2 met3 met4} {
    set whole 0
    foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= 0.001 && $y0 <= 0.001 && $x1 >= $width - 0.001 && $y1 >= $height - 0.001} { set whole 1 }
    }
    verdict $whole "$layer obstructed over the whole outline"
}
set met5_area 0.0
set met5_rects [expr {[dict exists $obstructions met5] ? [dict get $obstructions met5] : {}}]
foreach rect $met5_rects {
    lassign $rect x0 y0 x1 y1
    set met5_area [expr {$met5_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set met5_share [expr {100.0 * $met5_area / ($width * $height)}]
verdict [expr {[llength $met5_rects] > 0 && $met5_share < 50.0}] \
    [format "met5 obstructed by %d trunk shapes, whose areas add up to %.1f%% of the outline" [llength $met5_rects] $met5_share]

# ----------------------------------------------------------------------------
# GDS pins
# ----------------------------------------------------------------------------
# Every signal pin of the abstract must have a GDS pin of its name on its
# layer that overlaps it.
set gds_names {}
foreach line [split [string trim [read_file [file join $view_dir work gds_pins.txt]]] "\n"] {
    lassign $line name layer x0 y0 x1 y1
    lappend gds_shapes($name) [list $layer $x0 $y0 $x1 $y1]
    if {$name ni {VPWR VGND}} { dict set gds_names $name 1 }
}
set unmatched {}
dict for {pin direction} $lef_ports {
    set matched 0
    foreach shape $lef_shapes($pin) {
        lassign $shape layer x0 y0 x1 y1
        foreach gds [expr {[info exists gds_shapes($pin)] ? $gds_shapes($pin) : {}}] {
            lassign $gds gds_layer g0 h0 g1 h1
            if {$gds_layer eq $layer && $g0 < $x1 && $g1 > $x0 && $h0 < $y1 && $h1 > $y0} { set matched 1 }
        }
    }
    if {!$matched} { lappend unmatched $pin }
}
set strays [lmap name [dict keys $gds_names] { expr {[dict exists $lef_ports $name] ? [continue] : $name} }]
verdict [expr {![llength $unmatched] && ![llength $strays] && [info exists gds_shapes(VPWR)] && [info exists gds_shapes(VGND)]}] \
    "GDS: [dict size $gds_names] signal pins, [llength $unmatched] abstract pins unmatched[listed $unmatched],\
     [llength $strays] unknown[listed $strays]"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# Each file must be its corner's (library name, voltage, temperature) and
# carry the netlist's ports and bus ranges.
foreach corner $corners {
    regexp {^[a-z]+_(n?)(\d+)C_(\d)v(\d+)$} $corner -> minus degrees volts hundredths
    scan $degrees %d temperature
    if {$minus eq "n"} { set temperature [expr {-$temperature}] }
    set voltage "$volts.$hundredths"

    array unset bus_direction
    set library ""
    set nominal {}
    set stack {}
    set found {}
    set types {}
    set bus_ranges {}
    foreach line [split [read_file [file join $view_dir ${design}_$corner.lib]] "\n"] {
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> kind name]} {
            lassign [lindex $stack end] parent bus
            if {$kind eq "pin"} {
                dict set found $name [expr {$parent eq "bus" && [info exists bus_direction($bus)] ? $bus_direction($bus) : ""}]
            }
            lappend stack [list $kind $name]
            if {$kind eq "library"} { set library $name }
        } elseif {[regexp {\{} $line]} {
            lappend stack {other {}}
        }
        lassign [lindex $stack end] kind name
        if {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)} $line -> quantity value]} {
            dict set nominal $quantity $value
        }
        if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            if {$kind eq "pin"} { dict set found $name $direction }
            if {$kind eq "bus"} { set bus_direction($name) $direction }
        }
        if {$kind eq "type" && [regexp {^\s*bit_(from|to)\s*:\s*(\d+)} $line -> end value]} {
            dict set types $name $end $value
        }
        if {$kind eq "bus" && [regexp {^\s*bus_type\s*:\s*"?(\w+)"?} $line -> type]} {
            dict set bus_ranges $name $type
        }
        for {set count [regexp -all {\}} $line]} {$count > 0} {incr count -1} {
            set stack [lrange $stack 0 end-1]
        }
    }

    set as_built [expr {$library eq "${design}_$corner"
        && [dict exists $nominal voltage] && abs([dict get $nominal voltage] - $voltage) < 0.001
        && [dict exists $nominal temperature] && abs([dict get $nominal temperature] - $temperature) < 0.001}]
    verdict $as_built "Liberty $corner: library $library, nominal [join $nominal { }]"
    compare_ports "Liberty $corner" $found

    set wrong {}
    set bus_names [expr {$bus_count ? [dict keys $ranges] : {}}]
    foreach bus [lsort -unique [concat $bus_names [dict keys $bus_ranges]]] {
        set range {}
        if {[dict exists $bus_ranges $bus] && [dict exists $types [dict get $bus_ranges $bus]]} {
            set type [dict get $types [dict get $bus_ranges $bus]]
            set range [list [dict get $type from] [dict get $type to]]
        }
        if {![dict exists $ranges $bus] || $range ne [dict get $ranges $bus]} { lappend wrong $bus }
    }
    verdict [expr {![llength $wrong]}] "Liberty $corner: [dict size $bus_ranges] buses, [llength $wrong] of another range[listed $wrong]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
foreach corner $corners {
    set channel [open [file join $view_dir ${design}_$corner.spef] r]
    set named ""
    for {set count 0} {$count < 40 && [gets $channel line] >= 0} {incr count} {
        regexp {^\*DESIGN\s+"?([^"\s]+)} $line -> named
    }
    close $channel
    verdict [expr {$named eq $design}] "SPEF $corner: design $named"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every port the SDC names must exist, delays and loads must sit on ports of
# the right direction, and every port must be a clock, held by case
# analysis, or carry a delay.
foreach mode $modes {
    set text [string map [list "\\\n" " "] [read_file [file join $view_dir ${design}_$mode.sdc]]]
    set roles {}
    set unknown {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        set command [lindex [split [string trim $line]] 0]
        set target [expr {[regexp {\[get_ports \{([^\}]*)\}\]\s*$} $line -> last] ? $last : ""}]
        foreach {-> names bare} [regexp -all -inline {get_ports (?:\{([^\}]*)\}|([^\s\[\]\{\}]+))} $line] {
            append names " " $bare
            foreach pattern $names {
                if {[dict exists $ports $pattern]} {
                    set matched [list $pattern]
                } else {
                    set matched [lsearch -all -inline -glob [dict keys $ports] [string map {[ \\[ ] \\]} $pattern]]
                }
                if {![llength $matched]} { lappend unknown $pattern }
                foreach name $matched {
                    switch $command {
                        create_clock      { set role clock }
                        set_input_delay   { set role input }
                        set_case_analysis { set role held }
                        set_output_delay  -
                        set_load          { set role output }
                        create_generated_clock { set role [expr {$pattern eq $target ? "generated" : "named"}] }
                        default           { set role named }
                    }
                    dict lappend roles $name $role
                }
            }
        }
    }
    set wrong {}
    set free {}
    dict for {name direction} $ports {
        set given [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
        set kinds [expr {$direction eq "input" ? {clock input held} : {output generated}}]
        set opposite [expr {$direction eq "input" ? {output generated} : {clock input held}}]
        foreach role $given {
            if {$role in $opposite} { lappend wrong "$name $role"; break }
        }
        if {![llength [lmap role $given { expr {$role in $kinds ? $role : [continue]} }]]} { lappend free $name }
    }
    verdict [expr {![llength $unknown] && ![llength $wrong] && ![llength $free]}] \
        "SDC $mode: [dict size $roles] ports named, [llength $unknown] unknown[listed $unknown],\
         [llength $wrong] of another direction[listed $wrong], [llength $free] unconstrained[listed $free]"
}

finish
