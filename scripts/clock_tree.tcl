# ----------------------------------------------------------------------------
# clock_tree.tcl - clock network, trunk nets and wire shapes by query
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join $flow_dir query.tcl]

set check_failures 0
proc verdict {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::check_failures }
}

# The first few offenders for a verdict line, or nothing
proc listed {items {count 3}} {
    expr {[llength $items] ? ": [lrange $items 0 [expr {$count - 1}]]" : ""}
}

# Every offender of a verdict, one line each, for the log
proc list_faults {kind items} {
    foreach item $items { puts "fault $kind $item" }
}

# Last line of every check, and its exit status
proc finish_check {name} {
    if {$::check_failures} {
        puts "$name FAILED: $::check_failures"
        exit 1
    }
    puts "$name PASSED"
    exit 0
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Abstracts alone, or with the Liberty of one corner role when timing is
# wanted. Sets block and dbu. CHECK_EDIT may name a Tcl file that damages the design, for the
# check's own bad cases.
proc read_layout {def {role ""}} {
    if {![file isfile $def]} { error "no layout at $def" }
    if {$role eq ""} {
        read_lef $::tech_lef
        read_lef $::cell_lef
        foreach lef $::sram_lefs { read_lef $lef }
    } else {
        load_kit $role
    }
    read_def $def
    set block [ord::get_db_block]
    set ::block $block
    set ::dbu [$block getDbUnitsPerMicron]
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        puts "note the design is changed by $::env(CHECK_EDIT)"
        uplevel #0 [list source $::env(CHECK_EDIT)]
    }
    return $block
}

proc um {value} { expr {$value / double($::dbu)} }

# Ends the check named name when any of its inputs is missing
proc require_inputs {name missing} {
    verdict [expr {![llength $missing]}] "inputs present[listed $missing]"
    if {[llength $missing]} { finish_check $name }
}

# The layout with the slow corner's Liberty, timed in the functional mode
# with propagated clocks
proc read_func_layout {def} {
    read_layout $def slow
    read_sdc [file join $::repo_dir constraints func.sdc]
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The SPEF is read where it is newer than the layout. Else the flow's
# extraction of the role writes that file from the layout, for the later
# sessions too. A layout without wires gets an estimate from the placement,
# which the report states.
proc read_check_parasitics {spef def role} {
    set routed 0
    foreach net [$::block getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {[file isfile $spef] && [file mtime $spef] >= [file mtime $def]} {
        read_spef $spef
        puts "note parasitics read from $spef"
    } elseif {$routed} {
        file mkdir [file dirname $spef]
        exec env EXTRACT_ROLE=$role EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
            openroad -exit -no_splash [file join $::flow_dir extract.tcl] >& $spef.log
        read_spef $spef
        puts "note parasitics extracted by the flow's extraction for the $role corner into $spef"
    } else {
        set_kit_rc
        estimate_parasitics -placement
        puts "note parasitics estimated from the placement, as the layout has no routed wires"
    }
}

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
proc is_clock_gate {master} {
    expr {[$master findMTerm GCLK] ne "NULL"}
}

proc is_sequential {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# A clock port reaches a clock pin of some cell through repeaters alone.
proc reaches_clock_pin {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
        set inst [$iterm getInst]
        if {$depth < 32 && ![[$inst getMaster] isBlock] && [is_repeater $inst]} {
            foreach next [output_nets $inst] {
                if {[reaches_clock_pin $next [expr {$depth + 1}]]} { return 1 }
            }
        }
    }
    return 0
}

proc clock_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        if {[reaches_clock_pin [$bterm getNet] 0]} { lappend ports [$bterm getName] }
    }
    lsort $ports
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Walks forward from the clock ports through every cell that passes the
# clock on. Registers, latches and macros end a branch, and a clock gate
# starts a tree of its own below it. Returns a dict with
#   nets: net name -> {kind trunk|leaf port PORT}
#   pins: list of {pin_name role port}, role one of driver, through,
#         gate, register, latch, macro, data, load (a cell with no output
#         in use, such as a balancing load), port
# A trunk net drives at least one cell that carries the clock further
# (buffer, inverter, multiplexer, or a clock gate with a tree below it); a
# leaf net drives only clock pins, clock gates without one, and ports.
proc clock_network {block} {
    set nets [dict create]
    set pins {}
    set queue {}
    foreach port [clock_ports $block] {
        set bterm [$block findBTerm $port]
        lappend queue [list [$bterm getNet] $port]
        lappend pins [list $port driver $port]
    }

    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net port
        set name [$net getName]
        if {[dict exists $nets $name]} continue

        set kind leaf
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set mterm  [$iterm getMTerm]
            set pin    [$iterm getName]
            if {[$iterm isOutputSignal]} {
                lappend pins [list $pin driver $port]
            } elseif {[$master isBlock]} {
                lappend pins [list $pin macro $port]
            } elseif {[is_clock_gate $master]} {
                if {[$mterm getSigType] eq "CLOCK"} {
                    lappend pins [list $pin gate $port]
                    foreach next [output_nets $inst] { lappend queue [list $next $port] }
                    # A gate that drives a tree of its own is a level of the tree, so
                    # the net into it is a trunk.
                    if {[llength [output_nets $inst]]} { set kind trunk }
                } else {
                    lappend pins [list $pin data $port]
                }
            } elseif {[is_sequential $master]} {
                if {[$mterm getSigType] ne "CLOCK"} {
                    lappend pins [list $pin data $port]
                } elseif {[string match GATE* [$mterm getName]]} {
                    lappend pins [list $pin latch $port]
                } else {
                    lappend pins [list $pin register $port]
                }
            } elseif {![llength [output_nets $inst]]} {
                lappend pins [list $pin load $port]
            } else {
                lappend pins [list $pin through $port]
                set kind trunk
                foreach next [output_nets $inst] { lappend queue [list $next $port] }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend pins [list [$bterm getName] port $port] }
        }
        dict set nets $name [list kind $kind port $port]
    }
    dict create nets $nets pins $pins
}

proc trunk_nets {network} {
    set trunks {}
    dict for {name info} [dict get $network nets] {
        if {[dict get $info kind] eq "trunk"} { lappend trunks $name }
    }
    return $trunks
}

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------
# Every routed shape of a net as {layer x0 y0 x1 y1 kind}, kind segment or
# via. A via gives one box for each of its metal layers.
set wire_paths  [odb::dbWirePathItr]
set wire_path   [odb::dbWirePath]
set wire_piece  [odb::dbWirePathShape]

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    $::wire_paths begin $wire
    while {[$::wire_paths getNextPath $::wire_path]} {
        while {[$::wire_paths getNextShape $::wire_piece]} {
            set shape [$::wire_piece cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] segment]
                continue
            }
            lassign [$shape getViaXY] x y
            foreach box [[$shape getTechVia] getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend shapes [list [$layer getName] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
            }
        }
    }
    return $shapes
}

# Special wires of a net as {layer x0 y0 x1 y1}; their vias are left out.
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $shapes
}
